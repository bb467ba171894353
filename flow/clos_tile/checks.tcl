set failures 0
proc check {condition text} {
  upvar #0 failures failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
  foreach lib [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_*.lib*] *FAKE*] {
    read_liberty $lib
  }
}
read_db $::env(CHECK_ODB)

# a bad case edits the design here
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# The timer only warns where an SDC names an object that does not exist, and the constraint is then
# dropped. Every warning of the read counts as a failure.
tee -variable messages [list read_sdc $::env(CHECK_SDC)]
set warnings [regexp -all -inline -line {^.*WARNING.*$} $messages]
check {[llength $warnings] == 0} "every SDC command of mode func matches its objects ([llength $warnings] warnings: [lrange $warnings 0 2])"

# every endpoint and port constrained, no loop, every register clocked
with_output_to_variable gaps {check_setup -verbose}
set gaps [string trim $gaps]
check {$gaps eq ""} "constraints of mode func complete, check_setup clean ([lrange [split $gaps \n] 0 2])"

# legal placement
set status [catch {check_placement -verbose} result]
check {$status == 0 && ($result eq "" || $result == 0)} "placement legal ($result)"

# every supply pin on its net, and each net's shapes joined
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check {[llength $open] == 0} "every cell's supply pins on VDD and VSS ([llength $open] open: [lrange $open 0 4])"
foreach net {VDD VSS} {
  set status [catch {check_power_grid -net $net} result]
  check {$status == 0} "every shape of $net joined to the M6 pins ($result)"
}

puts "$failures failed"
if {$failures} {
  exit 1
}
