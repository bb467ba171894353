# clocks
create_clock -name core_clk -period 888 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# scan_en and test_mode are held low in mode func: the clock gates follow their enables and the reset
# synchronizers are in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] clos_top.common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# cluster ports
set_input_delay {*}$core -max 400 [get_ports {cl_valid* cl_flit*}]
set_output_delay {*}$core -max 400 [get_ports cl_ready*]

# slice ports
set_output_delay {*}$core -max 445 [get_ports {sl_valid* sl_flit*}]

# APB port
set_input_delay {*}$apb -max 4000 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# scan controls and chains: the last chain runs through the APB registers, so its ports are on apb_clk
set apb_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_chain_inputs "scan_in\[$chain\]"
  lappend core_chain_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports [list scan_en test_mode {*}$core_chain_inputs]]
set core_scan_outputs [get_ports $core_chain_outputs]
set apb_scan_input [get_ports "scan_in\[$apb_chain\]"]
set apb_scan_output [get_ports "scan_out\[$apb_chain\]"]
set_input_delay {*}$core -max 400 $core_scan_inputs
set_output_delay {*}$core -max 400 $core_scan_outputs
set_input_delay {*}$apb -max 400 $apb_scan_input
set_output_delay {*}$apb -max 400 $apb_scan_output

# hold at every port
set_input_delay {*}$core -min 0 [get_ports {cl_valid* cl_flit*}]
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -min 0 [get_ports {cl_ready* sl_valid* sl_flit*}]
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -min 0 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay {*}$apb -min 0 $apb_scan_input
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 $apb_scan_output

# Both resets are asynchronous at the ports and enter two-stage synchronizers, so their first stages get a
# bound of one core cycle and no hold check.
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_core_reset_sync.stage1*]
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_core_reset_sync.stage1*]
set_max_delay 888 -ignore_clock_latency -from [get_ports presetn] -to [get_cells u_apb_reset_sync.stage1*]
set_false_path -hold -from [get_ports presetn] -to [get_cells u_apb_reset_sync.stage1*]

source [file join [file dirname [info script]] clos_top.crossings.sdc]
