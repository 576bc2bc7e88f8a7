# Listed nets of a patched top routed on Metal2..Metal5, every other wire held

proc fail {message} {
  puts stderr "route_changed: FAIL: $message"
  exit 1
}

proc note {message} {
  puts "route_changed: $message"
}

source [file join [file dirname [info script]] route_common.tcl]

foreach name {LEFS DEF_IN NETS_FILE START_DEF DEF_OUT THREADS ARM_KEEPOUT ARM_KEEPOUT_LENGTH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
foreach name {DEF_IN NETS_FILE START_DEF} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) can't be read"
  }
}
set start_time [clock milliseconds]

foreach lef $::env(LEFS) {
  read_lef $lef
}
set tech [[ord::get_db] getTech]
set lowest_level [[$tech findLayer Metal2] getRoutingLevel]
set highest_level [[$tech findLayer Metal5] getRoutingLevel]
set ::frozen_level [[$tech findLayer TopMetal1] getRoutingLevel]

# nets to route
set routed_names {}
set channel [open $::env(NETS_FILE) r]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[info exists listed($line)]} {
    continue
  }
  set listed($line) 1
  lappend routed_names $line
}
close $channel
if {[llength $routed_names] == 0} {
  fail "$::env(NETS_FILE) lists no net"
}
note "[llength $routed_names] nets to route"

# release wiring of the listed nets
read_def $::env(START_DEF)
set block [ord::get_db_block]
set new_nets 0
set release_length 0
set frozen {}
foreach name $routed_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr new_nets
    continue
  }
  if {[$net isSpecial]} {
    fail "net $name is a special net in $::env(START_DEF)"
  }
  set levels [wire_levels $net]
  if {($levels ne "" && max([lindex $levels 1], [lindex $levels 3]) >= $::frozen_level)
      || [swire_levels $net] >= $::frozen_level} {
    lappend frozen $name
  }
  set release_of($name) [wire_length $net]
  set release_length [expr {$release_length + $release_of($name)}]
}
if {[llength $frozen] > 0} {
  foreach name $frozen {
    puts stderr "route_changed: $name has wiring on TopMetal1 or above in $::env(START_DEF)"
  }
  fail "[llength $frozen] listed nets have TopMetal1 or TopMetal2 wiring in the\
        release layout; that wiring is frozen and can't be rerouted on Metal2..Metal5"
}
note "release length of the listed nets [format %.1f [expr {$release_length / 1000.0}]] um,\
      $new_nets listed nets are new"

# The database holds one block only, so the release block goes before the
# patched one is read.
odb::dbBlock_destroy $block
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set instance_count [llength [$block getInsts]]

# listed nets unwired in the patched layout
set routed_nets {}
foreach name $routed_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "listed net $name is not in $::env(DEF_IN)"
  }
  if {[$net isSpecial]} {
    fail "listed net $name is a special net in $::env(DEF_IN)"
  }
  if {[$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} {
    fail "listed net $name still has wiring in $::env(DEF_IN)"
  }
  # The H-tree's arms run on Metal5 under their own rule and stay as built
  if {[$net getNonDefaultRule] ne "NULL"} {
    fail "listed net $name carries the non-default rule [[$net getNonDefaultRule] getName]"
  }
  lappend routed_nets $net
}

# Nets that the router may never move: wire on TopMetal1 or above, a
# partition pin, or a non-default rule
proc frozen_net {net} {
  set levels [wire_levels $net]
  if {$levels ne "" && max([lindex $levels 1], [lindex $levels 3]) >= $::frozen_level} {
    return 1
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Nets that the router may move: those with wire within the given distance
# of a pin of a listed net, where the router needs room to reach the pins
proc free_nets {routed_nets distance} {
  set bin 20000
  array set near {}
  foreach net $routed_nets {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      for {set bx [expr {([$box xMin] - $distance) / $bin}]} {$bx <= ([$box xMax] + $distance) / $bin} {incr bx} {
        for {set by [expr {([$box yMin] - $distance) / $bin}]} {$by <= ([$box yMax] + $distance) / $bin} {incr by} {
          lappend near($bx,$by) [list [expr {[$box xMin] - $distance}] [expr {[$box yMin] - $distance}] \
            [expr {[$box xMax] + $distance}] [expr {[$box yMax] + $distance}]]
        }
      }
    }
  }
  set free [dict create]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    $iterator begin $wire
    while {![dict exists $free $net] && [$iterator next $shape]} {
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin && ![dict exists $free $net]} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
          if {![info exists near($bx,$by)]} {
            continue
          }
          foreach box $near($bx,$by) {
            lassign $box px0 py0 px1 py1
            if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
              dict set free $net 1
              break
            }
          }
          if {[dict exists $free $net]} {
            break
          }
        }
      }
    }
  }
  return $free
}

# held nets to special wiring
# Special nets are only obstacles to the global and detailed router; a wire
# of a plain net, even FIXED, is loaded and may be moved to make way. Each
# held net's own wire is detached while the routers run, since one next to
# its special copy counts as a short, and attached again before the DEF is
# written, so that it comes out as it came in.
set free [free_nets $routed_nets $::env(FREE_DISTANCE)]

# Keep-out beside the H-tree's arms
# New wire that runs along an arm adds to its load: routed without this, the
# centre net's coupling went from 16 to 120 fF and the taps came 28 ps late.
# The arms' long east-west segments on Metal4 and Metal5 get a band on each
# side, on their own layer, that the global route may not use. Obstructions
# there would count every held wire in the band, the arm's own too, as a
# violation. The branches up and down the north and south arms lead to the
# top's own trees, and bands there walled in the pins of new cells in the
# register file.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set bands {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal4 Metal5}} {
      continue
    }
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    if {$x1 - $x0 < $::env(ARM_KEEPOUT_LENGTH)} {
      continue
    }
    set y0 [expr {$y0 - $::env(ARM_KEEPOUT)}]
    set y1 [expr {$y1 + $::env(ARM_KEEPOUT)}]
    lappend bands [list [$shape getTechLayer] $x0 $y0 $x1 $y1]
  }
}
note "[dict size $free] held nets near the listed nets' pins may be moved"
set held {}
set held_shapes 0
set unwired {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists listed([$net getName])]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      fail "net [$net getName] has no wiring in $::env(DEF_IN) and is not listed"
    }
    $net setSpecial
    lappend unwired $net
    continue
  }
  if {[dict exists $free $net] && ![frozen_net $net]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      set x [expr {[$shape xMin] - [$origin xMin]}]
      set y [expr {[$shape yMin] - [$origin yMin]}]
      set box [odb::dbSBox_create $swire $via $x $y NONE]
    } else {
      set box [odb::dbSBox_create $swire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE]
    }
    if {[$box xMin] != [$shape xMin] || [$box yMin] != [$shape yMin]
        || [$box xMax] != [$shape xMax] || [$box yMax] != [$shape yMax]} {
      fail "special copy of a shape of net [$net getName] lies elsewhere"
    }
    incr held_shapes
  }
  $wire detach
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  lappend held [list $net $swire $wire]
}
note "held [llength $held] nets as special wiring ($held_shapes shapes),\
      [llength $unwired] nets with fewer than two pins left out"

note "[llength $bands] keep-out bands beside the H-tree's arms"
set prepare_time [clock milliseconds]

# route
set_thread_count $::env(THREADS)
set_routing_layers -signal Metal2-Metal5
if {[info exists ::env(ROUTE_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment Metal2-Metal5 $::env(ROUTE_ADJUSTMENT)
}
set dbu [$tech getDbUnitsPerMicron]
foreach band $bands {
  lassign $band layer x0 y0 x1 y1
  set_global_routing_region_adjustment [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}] \
    -layer [$layer getName] -adjustment 1.0
}
global_route -allow_congestion -verbose
set global_time [clock milliseconds]

set drc_report [file rootname $::env(DEF_OUT)].drc.rpt
file delete -force $drc_report
# A time limit lets the router try new starts where its first one does not
# close, instead of stopping
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $drc_report -verbose 1 -droute_time_limit $::env(ROUTE_TIME_LIMIT)
set detailed_time [clock milliseconds]

# result
if {![file exists $drc_report]} {
  fail "detailed route wrote no violation report"
}
set violations [count_report_violations $drc_report]
note "detailed route violations: $violations"
if {$violations > 0} {
  fail "detailed route left $violations violations, listed in $drc_report"
}
if {[llength [$block getInsts]] != $instance_count} {
  fail "routing changed the instance count from $instance_count to [llength [$block getInsts]]"
}

set routed_length 0
set lengths [open [file rootname $::env(DEF_OUT)].lengths.txt w]
puts $lengths "# net release_um routed_um"
foreach net $routed_nets {
  set levels [wire_levels $net]
  if {$levels eq ""} {
    fail "listed net [$net getName] has no wiring after detailed route"
  }
  lassign $levels wire_low wire_high via_low via_high
  if {$wire_low < $lowest_level || $wire_high > $highest_level
      || $via_low < $lowest_level - 1 || $via_high > $highest_level} {
    fail "listed net [$net getName] has wiring outside Metal2..Metal5, or vias beyond Via1..Via4"
  }
  set length [wire_length $net]
  set routed_length [expr {$routed_length + $length}]
  set release "new"
  if {[info exists release_of([$net getName])]} {
    set release [format %.2f [expr {$release_of([$net getName]) / 1000.0}]]
  }
  puts $lengths "[$net getName] $release [format %.2f [expr {$length / 1000.0}]]"
}
close $lengths
note "routed length of the listed nets [format %.1f [expr {$routed_length / 1000.0}]] um"

# held nets back to plain nets
# Some release patches are odd in both directions and can't be written as
# special wiring, so the copies go and the own wires come back.
set kept_shapes 0
foreach entry $held {
  lassign $entry net swire wire
  incr kept_shapes [llength [$swire getWires]]
  odb::dbSWire_destroy $swire
  $net clearSpecial
  foreach iterm [$net getITerms] {
    $iterm clearSpecial
  }
  if {[$net getWire] ne "NULL"} {
    fail "held net [$net getName] got a wire from the router"
  }
  $wire attach $net
}
foreach net $unwired {
  $net clearSpecial
}
if {$kept_shapes != $held_shapes} {
  fail "the held special wiring went from $held_shapes to $kept_shapes shapes"
}

write_def $::env(DEF_OUT)
set end_time [clock milliseconds]
note [format "time: read and hold %.1f s, global route %.1f s, detailed route %.1f s, total %.1f s" \
  [expr {($prepare_time - $start_time) / 1000.0}] \
  [expr {($global_time - $prepare_time) / 1000.0}] \
  [expr {($detailed_time - $global_time) / 1000.0}] \
  [expr {($end_time - $start_time) / 1000.0}]]
