source [file join [file dirname [info script]] clos_top.func.sdc]

# The layout flow leaves scan_en free, so that the shift paths from each flop into the next one's SI get
# hold repair and the enable gets a buffer tree. The modes of sign-off hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# scan_en switches only in mode shift, at its 10 ns period, so its paths are not repaired for setup at
# the core clock's
set_false_path -setup -from [get_ports scan_en]

# Mode shift bypasses the reset synchronizers and times both resets as inputs on their clocks, so the
# flow keeps the hold checks into the first stages that mode func waives.
unset_path_exceptions -hold -from [get_ports rst_n] -to [get_cells u_core_reset_sync.stage1*]
unset_path_exceptions -hold -from [get_ports presetn] -to [get_cells u_apb_reset_sync.stage1*]
set_input_delay {*}$core -min 0 -add_delay [get_ports rst_n]
set_input_delay {*}$apb -min 0 -add_delay [get_ports presetn]
