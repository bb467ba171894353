include = ["signoff/clos_top.limits.toml", "signoff/clos_top.sources.toml"]
design = "designs/clos_top.json"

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

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
