# The timing views of the top take no drivers or port delays, which the chip gives them. scan_en and
# test_mode are left free, so that one view holds the arcs of both modes. The session sets the derate
# lines of clos_top.common.sdc itself, and the view carries them in its check arcs alone.

# clocks
create_clock -name core_clk -period 888 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
