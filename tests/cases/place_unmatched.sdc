source [file join [file dirname [info script]] ../../constraints/clos_tile.func.sdc]

# a budget on a port that the tile does not have
set_input_delay -clock core_clk -max 481 [get_ports mi_credit*]
