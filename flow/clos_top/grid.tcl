# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps in the spine, channels and edge strips
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(GRID_M5_PITCH) -offset $::env(GRID_M5_OFFSET)
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 over the whole die, down to the spine's M6 and the tiles' M6 pins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.456 -pitch 4.0 -offset 1.0

# power-only mesh on M8 and M9 under the bumps
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.2 -pitch 5.6 -offset 1.2
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.2 -pitch 5.6 -offset 1.2

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# the tiles' M6 pins joined to the M7 straps above them
define_pdn_grid -name tiles -macro -cells clos_tile -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
