set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set links [llength [get_ports up_valid*]]
set columns [expr {[llength [get_ports up_flit*]] / $links}]
set column_width [expr {double([[$block getDieArea] xMax]) / $columns / $dbu}]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, and pins on M6 for the top
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 pairs on the boundaries between groups of four bit columns
set group [expr {4 * $column_width}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $group -offset [expr {$group - $core_x - 0.156}]

# M6 across the columns, twice as dense over the middle of the tile, where the flop arrays sit between the
# crossbars at the two edges
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
set first [expr {round(0.3 * $core_height / 5.4)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [expr {3.213 + 5.4 * $first}] \
  -number_of_straps [expr {round(0.4 * $core_height / 5.4)}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
