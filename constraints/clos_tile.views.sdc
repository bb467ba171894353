# The timing views of the tile take no drivers, derates or port delays, which the top gives them, and
# leave scan_en free, so that one view holds the arcs of both modes.

# core clock
create_clock -name core_clk -period 888 [get_ports clk]
