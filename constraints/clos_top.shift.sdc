# clocks
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# mode shift holds scan_en and test_mode high: every flop takes its scan input, the clock gates stay open
# and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] clos_top.common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# The reset synchronizers are bypassed in mode shift, where the tester drives both resets on its clocks.
# the last chain runs through the APB registers, the others on the core clock
set apb_chain [expr {[llength [get_ports scan_in*]] - 1}]
set chain_inputs {}
set chain_outputs {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend chain_inputs "scan_in\[$chain\]"
  lappend chain_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports [list rst_n cl_valid* cl_flit* scan_en test_mode {*}$chain_inputs]]
set core_outputs [get_ports [list cl_ready* sl_valid* sl_flit* {*}$chain_outputs]]
set apb_inputs [get_ports [list presetn apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* "scan_in\[$apb_chain\]"]]
set apb_outputs [get_ports [list apb_prdata* apb_pready apb_pslverr "scan_out\[$apb_chain\]"]]

# every port
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

source [file join [file dirname [info script]] clos_top.crossings.sdc]
