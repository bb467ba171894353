read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $::env(ABSTRACT_SUPPLY_LAYER)]

# The top has no supply terminals of its own, because its supply comes from bumps. Each rail's straps on
# the bump layer become that rail's pin, so that the abstract shows where the chip must land.
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  set term [odb::dbBTerm_create $net $name]
  $term setIoType INOUT
  $term setSigType $type
  set pin [odb::dbBPin_create $term]
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr straps
    }
  }
  if {$straps == 0} {
    error "abstract: $name has no strap on [$layer getName]"
  }
  $pin setPlacementStatus FIRM
  puts "abstract: $name pin on $straps straps of [$layer getName]"
}

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
