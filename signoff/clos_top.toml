include = ["signoff/clos_top.limits.toml", "signoff/clos_top.sources.toml", "signoff/power/$power.toml"]
design = "designs/clos_top.json"

# the bench run whose activity gives power: virus (sign-off) or uniform (-D power=uniform)
[vars]
power = "virus"

[files]
synth = "build/synth/clos_top/clos_top.v"
def = "build/clos_top/final.def"
gds = "build/clos_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/clos_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clos_top.shift.sdc"]

[[macro]]
name = "clos_tile"
lef = "build/clos_tile/views/clos_tile.lef"
gds = "build/clos_tile/final.gds"
lib = { slow = "build/clos_tile/views/clos_tile_slow.lib", typical = "build/clos_tile/views/clos_tile_typical.lib", fast = "build/clos_tile/views/clos_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at byte addresses, and bits 1:0 of apb_paddr are ignored (Gjovik-XBAR interface, section APB port)"

# configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request"]
to = ["u_cfg_core.u_request_sync.stage1"]
reason = "request of the four-phase configuration handshake, taken into core_clk by the two-stage synchronizer u_cfg_core.u_request_sync (Gjovik-XBAR specification, section Register block and crossings)"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_core.acknowledge"]
to = ["u_apb_regs.u_acknowledge_sync.stage1"]
reason = "acknowledge of the four-phase configuration handshake, taken into apb_clk by the two-stage synchronizer u_apb_regs.u_acknowledge_sync (Gjovik-XBAR specification, section Register block and crossings)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.send_net_en", "u_apb_regs.send_port_en"]
to = ["u_cfg_core.net_en", "u_cfg_core.port_en"]
reason = "configuration word, held in the APB send register by the handshake from the edge that raises the request until the core loads it through u_config_gate, whose enable is the synchronized request (Gjovik-XBAR specification, section Register block and crossings)"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_core.status_delivered", "u_cfg_core.status_losses", "u_cfg_core.status_idle", "u_cfg_core.status_net_en", "u_cfg_core.status_port_en"]
to = ["u_apb_regs.copy_delivered", "u_apb_regs.copy_losses", "u_apb_regs.copy_idle", "u_apb_regs.copy_net_en", "u_apb_regs.copy_port_en"]
reason = "status word, held in the core's status sample by the handshake from the edge that raises the acknowledge until the APB side loads it through u_copy_gate, whose enable is the synchronized acknowledge (Gjovik-XBAR specification, section Register block and crossings)"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous core reset, taken into core_clk by the two-stage reset synchronizer u_core_reset_sync ahead of the reset pipeline (Gjovik-XBAR specification, section Core reset). In mode shift test_mode bypasses the synchronizer, and the tester drives the reset as a timed input, so that mode has no crossing here."

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous APB reset, taken into apb_clk by the two-stage reset synchronizer u_apb_reset_sync (Gjovik-XBAR specification, section Register block and crossings). In mode shift test_mode bypasses the synchronizer, and the tester drives the reset as a timed input, so that mode has no crossing here."

