# every flop becomes its scan twin, with the same name, place, group and connections
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name] && ![string match DFFHQN* $master_name]} {
    error "scan swap: $master_name ([$inst getName]) has no scan twin in the kit"
  }
  if {![string match DFFHQN* $master_name]} continue
  set name [$inst getName]
  set scan [$db findMaster [regsub {^DFFHQN} $master_name SDFH]]
  if {$scan eq "NULL"} {
    error "scan swap: no scan twin of $master_name"
  }
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  # the link chains keep their nets untouched until the repair, so each is freed for the swap alone
  set kept {}
  dict for {pin net} $nets {
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch false
      lappend kept $net
    }
  }
  set keep_inst [$inst isDoNotTouch]
  set group [$inst getGroup]
  set placed [$inst isPlaced]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  foreach net $kept {
    $net setDoNotTouch true
  }
  $inst setDoNotTouch $keep_inst
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  if {$placed} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  incr swapped
}
puts "scan swap: $swapped flops"
