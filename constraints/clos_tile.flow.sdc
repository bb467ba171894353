source [file join [file dirname [info script]] clos_tile.func.sdc]

# The layout flow leaves scan_en free, so that the shift paths from each flop into the next one's SI get
# hold repair. The modes of sign-off hold it by case analysis.
unset_case_analysis [get_ports scan_en]
