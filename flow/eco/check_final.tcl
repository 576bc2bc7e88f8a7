# Reads the spliced DEF back: listed nets routed, connected and clean, and
# every other net's wiring as in the patched DEF.

proc fail {message} {
  puts stderr "check_final: FAIL: $message"
  exit 1
}

proc note {message} {
  puts "check_final: $message"
}

set script_dir [file dirname [info script]]
source [file join $script_dir route_common.tcl]
source $::env(ECO_CHECKS_TCL)

foreach name {LEFS DEF_IN FINAL_DEF NETS_FILE THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set report_root [file rootname $::env(FINAL_DEF)]

foreach lef $::env(LEFS) {
  read_lef $lef
}
set tech [[ord::get_db] getTech]
set lowest_level [[$tech findLayer Metal2] getRoutingLevel]
set highest_level [[$tech findLayer Metal5] getRoutingLevel]

set names {}
set channel [open $::env(NETS_FILE) r]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#" && ![info exists listed($line)]} {
    set listed($line) 1
    lappend names $line
  }
}
close $channel

# held wiring as patched
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set instance_count [llength [$block getInsts]]
set net_count [llength [$block getNets]]
foreach net [$block getNets] {
  set name [$net getName]
  if {[info exists listed($name)]} {
    continue
  }
  if {[$net isSpecial]} {
    set held($name) [llength [$net getSWires]]
    foreach swire [$net getSWires] {
      lappend held($name) [llength [$swire getWires]]
    }
  } else {
    set held($name) [wire_signature $net]
  }
}

odb::dbBlock_destroy $block
read_def $::env(FINAL_DEF)
set block [ord::get_db_block]
set failures 0

# held nets
if {[llength [$block getInsts]] != $instance_count || [llength [$block getNets]] != $net_count} {
  fail "instance or net count differs from $::env(DEF_IN)"
}
set compared 0
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[info exists listed($name)]} {
    continue
  }
  if {![info exists held($name)]} {
    fail "net $name is not in $::env(DEF_IN)"
  }
  if {[$net isSpecial]} {
    set signature [llength [$net getSWires]]
    foreach swire [$net getSWires] {
      lappend signature [llength [$swire getWires]]
    }
  } else {
    set signature [wire_signature $net]
  }
  if {$signature ne $held($name)} {
    if {$changed < 20} {
      puts stderr "check_final: held net $name differs from $::env(DEF_IN)"
    }
    incr changed
  }
  incr compared
}
note "held nets compared with $::env(DEF_IN): $compared, changed: $changed"
if {$changed > 0} {
  incr failures
}

# listed nets
set unrouted 0
set outside 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "listed net $name is not in $::env(FINAL_DEF)"
  }
  set levels [wire_levels $net]
  if {$levels eq ""} {
    if {$unrouted < 20} {
      puts stderr "check_final: listed net $name has no wiring"
    }
    incr unrouted
    continue
  }
  lassign $levels wire_low wire_high via_low via_high
  if {$wire_low < $lowest_level || $wire_high > $highest_level
      || $via_low < $lowest_level - 1 || $via_high > $highest_level} {
    puts stderr "check_final: listed net $name has wiring outside Metal2..Metal5"
    incr outside
  }
}
note "listed nets: [llength $names], without wiring: $unrouted, outside Metal2..Metal5: $outside"
if {$unrouted > 0 || $outside > 0} {
  incr failures
}

# connectivity and rules
set_thread_count $::env(THREADS)
set wiring_faults [count_wiring_faults]
note "wiring faults (opens, dead ends, rings, joints): $wiring_faults"
set route_violations [count_route_violations $report_root.check.rpt]
note "detailed route check, opens included: $route_violations violations"
drt::check_drc -output_file $report_root.drc.rpt
if {![file exists $report_root.drc.rpt]} {
  fail "design rule check wrote no report"
}
set drc_violations [count_report_violations $report_root.drc.rpt]
note "design rule check: $drc_violations violations"
set antenna_violations [check_antennas -report_file $report_root.antenna.rpt]
note "antenna check: $antenna_violations violations"
foreach count [list $wiring_faults $route_violations $drc_violations $antenna_violations] {
  if {![string is integer -strict $count]} {
    fail "a check gave no count"
  }
  if {$count > 0} {
    incr failures
  }
}

if {$failures > 0} {
  fail "$failures checks failed"
}
note "PASS"
