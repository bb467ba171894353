include = ["signoff/clos_tile.limits.toml", "signoff/clos_tile.sources.toml", "signoff/power/$power.toml"]
design = "designs/clos_tile.json"

# the bench run whose activity gives power: virus (sign-off) or uniform (-D power=uniform)
[vars]
power = "virus"

[files]
synth = "build/synth/clos_tile/clos_tile.v"
def = "build/clos_tile/final.def"
gds = "build/clos_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/clos_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clos_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer to bypass; the port keeps every tile's pins alike with the top's scan controls"

# tile port budgets, derived in Gjovik-XBAR timing budgets (sections Port delays, and Hold at the
# tile's inputs for the earliest arrivals of the inputs that another tile launches)
[[timing.port]]
name = "cl_valid*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "cl_flit*"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "cl_ready*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "sl_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "up_valid*"
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "up_flit*"
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "mi_valid*"
modes = ["func"]
input_ns = [0.0, 0.123]

[[timing.port]]
name = "mi_flit*"
modes = ["func"]
input_ns = [0.0, 0.123]

[[timing.port]]
name = "mi_win*"
modes = ["func"]
output_ns = [0.0, 0.513]

[[timing.port]]
name = "up_win*"
modes = ["func"]
input_ns = [0.038, 0.643]

[[timing.port]]
name = "mo_avail*"
modes = ["func"]
output_ns = [0.0, 0.675]

[[timing.port]]
name = "up_avail*"
modes = ["func"]
input_ns = [0.018, 0.512]

[[timing.port]]
name = "mo_valid*"
modes = ["func"]
output_ns = [0.0, 0.675]

[[timing.port]]
name = "mo_flit*"
modes = ["func"]
output_ns = [0.0, 0.675]

[[timing.port]]
name = "eg_valid*"
modes = ["func"]
input_ns = [0.019, 0.481]

[[timing.port]]
name = "eg_flit*"
modes = ["func"]
input_ns = [0.014, 0.481]

[[timing.port]]
name = "eg_credit*"
modes = ["func"]
output_ns = [0.0, 0.675]

[[timing.port]]
name = "mo_credit*"
modes = ["func"]
input_ns = [0.020, 0.481]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# the same earliest arrivals in mode shift
[[timing.port]]
name = "up_win*"
modes = ["shift"]
input_ns = [0.038, 4.0]

[[timing.port]]
name = "up_avail*"
modes = ["shift"]
input_ns = [0.018, 4.0]

[[timing.port]]
name = "eg_valid*"
modes = ["shift"]
input_ns = [0.019, 4.0]

[[timing.port]]
name = "eg_flit*"
modes = ["shift"]
input_ns = [0.014, 4.0]

[[timing.port]]
name = "mo_credit*"
modes = ["shift"]
input_ns = [0.020, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "sl_*"
load_ff = 10.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

