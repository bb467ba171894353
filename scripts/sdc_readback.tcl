set platform $::env(FLOW_HOME)/platforms/asap7
set kit [dict get {slow SS typical TT fast FF} $::env(READBACK_CORNER)]
set sdc $::env(READBACK_SDC)

# sequential cells from the copies without the ICG arc condition (TIMING_LIBS)
foreach vt {LVT SLVT} {
  foreach lib [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${kit}_*.lib*] *FAKE*] {
    if {[string match *_SEQ_* $lib]} {
      set lib $::env(TIMING_LIBS)/[file tail $lib]
    }
    read_liberty $lib
  }
}
foreach lib [expr {[info exists ::env(READBACK_LIBS)] ? $::env(READBACK_LIBS) : {}}] {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)
read_spef $::env(READBACK_SPEF)

# Reference run: the mode's own constraints, helper and all, and the endpoints that they leave
# unconstrained (in mode shift, the functional inputs that scan_en's case analysis turns off).
proc unconstrained {} {
  with_output_to_variable report [list check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]
  set found {}
  set heading ""
  foreach line [split $report \n] {
    if {[regexp {^\S} $line]} {
      set heading [lindex [regexp -inline {There are \d+ (.*)\.} $line] 1]
    } elseif {[string trim $line] ne ""} {
      lappend found "$heading [string trim $line]"
    }
  }
  return $found
}
if {[info exists ::env(READBACK_REFERENCE)]} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set channel [open $::env(READBACK_REFERENCE) w]
  puts -nonewline $channel [join [unconstrained] \n]
  close $channel
  exit 0
}

set failed 0
proc verdict {ok text} {
  puts "[expr {$ok ? {PASS} : {FAIL}}]  $text"
  if {!$ok} { incr ::failed }
}

# the file alone, with no helper or other file sourced; the log between the two lines must hold no
# warning or error
puts "readback: reading $sdc"
set status [catch { read_sdc $sdc } error]
puts "readback: read"
verdict [expr {$status == 0}] "read_sdc [file tail $sdc]: [expr {$status ? $error : {no error}}]"
verdict [expr {![regexp -line {^\s*(source|include)\s} [read [set channel [open $sdc]]]]}] "sources no other file"
close $channel

# port delays: every port but the clocks' has a minimum and a maximum delay, or bounds an
# asynchronous input by set_max_delay -from
set channel [open $sdc]
set text [read $channel]
close $channel
set delays {}
foreach {line command flag names} [regexp -all -inline -line {^(set_input_delay|set_output_delay) .*-(min|max) .*\[get_ports \{([^\}]*)\}\]$} $text] {
  foreach name $names { dict set delays $name $flag 1 }
}
set bounded {}
foreach {line names} [regexp -all -inline {set_max_delay[^\n]*\\\n\s*-from \[get_ports \{([^\}]*)\}\]} $text] {
  lappend bounded {*}$names
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set missing {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  if {[get_property $port direction] eq "input" && $name in $bounded} continue
  if {![dict exists $delays $name min] || ![dict exists $delays $name max]} { lappend missing $name }
}
verdict [expr {![llength $missing]}] "every port has a minimum and a maximum delay: [llength $missing] without [lrange $missing 0 5]"

# endpoints: only those that the mode's own constraints leave unconstrained too
set channel [open $::env(READBACK_ALLOWED)]
set allowed {}
foreach item [split [read $channel] \n] { dict set allowed $item 1 }
close $channel
set open [unconstrained]
set extra [lmap item $open { expr {[dict exists $allowed $item] ? [continue] : $item} }]
puts "note: [expr {[llength $open] - [llength $extra]}] unconstrained as by the mode's own constraints"
verdict [expr {![llength $extra]}] "check_setup: [llength $extra] more unconstrained endpoints, unclocked registers or loops [lrange $extra 0 3]"

# The file must time the layout as sign-off did: setup met at the slow corner and hold at the fast one.
# Slack is read to 0.001 ps, since at one digit a slack of -0.017 ps read as -0.0 and passed.
set judged [dict get {slow max fast min} $::env(READBACK_CORNER)]
foreach {kind path} {setup max hold min} {
  with_output_to_variable report [list report_worst_slack -$path -digits 3]
  if {![regexp {worst slack (?:max |min )?(-?[0-9.]+)} $report -> slack]} {
    verdict 0 "worst $kind slack at $::env(READBACK_CORNER): not reported ([string trim $report])"
  } elseif {$path eq $judged} {
    verdict [expr {$slack >= 0}] "worst $kind slack at $::env(READBACK_CORNER): $slack ps"
  } else {
    puts "note: worst $kind slack at $::env(READBACK_CORNER): $slack ps"
  }
}

puts "$failed failed"
exit [expr {$failed != 0}]
