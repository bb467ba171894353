source [file join [file dirname [info script]] ../../constraints/clos_tile.func.sdc]

# the win outputs lose their budget
unset_output_delay -clock core_clk [get_ports mi_win*]
