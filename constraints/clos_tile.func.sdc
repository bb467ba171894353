# core clock
create_clock -name core_clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan_en is held low in mode func, so the clock gates follow their enables and no shift path is timed
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] clos_tile.common.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# cluster ports
set_input_delay {*}$outside -max 445 [get_ports cl_valid*]
set_input_delay {*}$outside -max 425 [get_ports cl_flit*]
set_output_delay {*}$outside -max 445 [get_ports cl_ready*]

# slice ports
set_output_delay {*}$outside -max 470 [get_ports {sl_valid* sl_flit*}]

# dispatch loop
set_output_delay {*}$outside -max 320 [get_ports {up_valid* up_flit*}]

# win loop, 214 ps of it to the middle switch and 184 to the ingress
set_input_delay {*}$outside -max 123 [get_ports {mi_valid* mi_flit*}]
set_output_delay {*}$outside -max 513 [get_ports mi_win*]
set_input_delay {*}$outside -max 643 [get_ports up_win*]

# availability loop
set_output_delay {*}$outside -max 675 [get_ports mo_avail*]
set_input_delay {*}$outside -max 512 [get_ports up_avail*]

# egress link loop
set_output_delay {*}$outside -max 675 [get_ports {mo_valid* mo_flit*}]
set_input_delay {*}$outside -max 481 [get_ports {eg_valid* eg_flit*}]

# credit loop
set_output_delay {*}$outside -max 675 [get_ports eg_credit*]
set_input_delay {*}$outside -max 481 [get_ports mo_credit*]

# reset, tile index and scan
set_input_delay {*}$outside -max 400 [get_ports {rst_n tile_id* scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]

# Hold at every port. An input's minimum delay is the earliest arrival that the top guarantees at the
# fast corner (Gjovik-XBAR timing budgets, Hold at the tile's inputs).
set_input_delay {*}$outside -min 38 [get_ports up_win*]
set_input_delay {*}$outside -min 20 [get_ports mo_credit*]
set_input_delay {*}$outside -min 19 [get_ports eg_valid*]
set_input_delay {*}$outside -min 18 [get_ports up_avail*]
set_input_delay {*}$outside -min 14 [get_ports eg_flit*]
set_input_delay {*}$outside -min 0 [get_ports {cl_valid* cl_flit* mi_valid* mi_flit* rst_n tile_id* scan_en test_mode scan_in*}]
set_output_delay {*}$outside -min 0 [all_outputs]
