set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set links [llength [get_ports up_valid*]]
set columns [expr {[llength [get_ports up_flit*]] / $links}]
set column_width [expr {double([[$block getDieArea] xMax]) / $columns / $dbu}]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set notch_x [expr {double([[$block getDieArea] xMax]) * 3 / 4 / $dbu}]
set notch_y [expr {double([[$block getDieArea] yMax]) * 3 / 4 / $dbu}]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, and pins on M6 for the top
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The pair of this pattern that falls on the notch wall loses its VDD half to the notch, and its VSS half
# would run up the margin beside the wall's pins, where the router then finds no way to the lowest of them.
# M5 is barred from that margin while the grid is built.
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
  [expr {round(($notch_x - $core_x) * $dbu)}] [expr {round(($notch_y - $core_x) * $dbu)}] \
  [expr {round($notch_x * $dbu)}] [[$block getDieArea] yMax]

# M5 pairs on the boundaries between pairs of bit columns. With pairs only every four columns, the
# rails between them dropped 0.67% at the clusters of clock gates.
set group [expr {2 * $column_width}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $group -offset [expr {$group - $core_x - 0.156}]

# a pair just inside the notch wall, which the nearest boundary pair misses by 1.7 um
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $group \
  -offset [expr {$notch_x - 2 * $core_x - 0.512}] -number_of_straps 1

# M6 across the columns, twice as dense over the middle of the tile, where the flop arrays sit between the
# crossbars at the two edges
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
set first [expr {round(0.3 * $core_height / 5.4)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [expr {3.213 + 5.4 * $first}] \
  -number_of_straps [expr {round(0.4 * $core_height / 5.4)}]

# a pair just under the notch floor, whose rows are otherwise 3.4 um from the last pair
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset [expr {$notch_y - 2 * $core_x - 0.7}] -number_of_straps 1

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
