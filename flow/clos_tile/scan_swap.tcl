# every flop becomes its scan twin, with the same name, place and connections
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFFHQN* [$master getName]]} continue
  set name [$inst getName]
  set scan [$db findMaster [regsub {^DFFHQN} [$master getName] SDFH]]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
