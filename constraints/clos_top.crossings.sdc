# The handshake's request and acknowledge each enter a two-stage synchronizer, so their first stage only
# needs a bound of one core cycle and no hold check.
set_max_delay 888 -ignore_clock_latency -from [get_cells u_apb_regs.request*] -to [get_cells u_cfg_core.u_request_sync.stage1*]
set_false_path -hold -from [get_cells u_apb_regs.request*] -to [get_cells u_cfg_core.u_request_sync.stage1*]
set_max_delay 888 -ignore_clock_latency -from [get_cells u_cfg_core.acknowledge*] -to [get_cells u_apb_regs.u_acknowledge_sync.stage1*]
set_false_path -hold -from [get_cells u_cfg_core.acknowledge*] -to [get_cells u_apb_regs.u_acknowledge_sync.stage1*]

# The configuration word is held from the edge that raises the request until the core has loaded it two
# synchronizer stages later, so one core cycle bounds it and hold cannot fail.
set_max_delay 888 -ignore_clock_latency -from [get_cells {u_apb_regs.send_net_en* u_apb_regs.send_port_en*}] -to [get_cells {u_cfg_core.net_en* u_cfg_core.port_en*}]
set_false_path -hold -from [get_cells {u_apb_regs.send_net_en* u_apb_regs.send_port_en*}] -to [get_cells {u_cfg_core.net_en* u_cfg_core.port_en*}]

# The status word is held from the edge that raises the acknowledge until the APB side has loaded it, in the
# same way.
set_max_delay 888 -ignore_clock_latency -from [get_cells u_cfg_core.status_*] -to [get_cells u_apb_regs.copy_*]
set_false_path -hold -from [get_cells u_cfg_core.status_*] -to [get_cells u_apb_regs.copy_*]
