# core clock
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mode shift holds scan_en high, so every flop takes its scan input and the clock gates stay open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] clos_tile.common.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# every port
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
# the inputs' earliest arrivals hold in this mode too (Gjovik-XBAR timing budgets, Hold at the tile's inputs)
set_input_delay {*}$outside -min 38 [get_ports up_win*]
set_input_delay {*}$outside -min 20 [get_ports mo_credit*]
set_input_delay {*}$outside -min 19 [get_ports eg_valid*]
set_input_delay {*}$outside -min 18 [get_ports up_avail*]
set_input_delay {*}$outside -min 14 [get_ports eg_flit*]
set_input_delay {*}$outside -min 0 [get_ports {cl_valid* cl_flit* mi_valid* mi_flit* rst_n tile_id* scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
