# The timing views of the tile take no drivers or port delays, which the top gives them, and leave
# scan_en free, so that one view holds the arcs of both modes. A derated view's session sets the derate
# lines of clos_tile.common.sdc itself, and the view carries them in its check arcs alone.

# core clock
create_clock -name core_clk -period 888 [get_ports clk]
