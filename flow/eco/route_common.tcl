# Routing levels of a net's wire: lowest and highest of its wires and
# patches, then lowest and highest layer that its vias join.
proc wire_levels {net} {
  set levels {99 0 99 0}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bottom [[$via getBottomLayer] getRoutingLevel]
      set top [[$via getTopLayer] getRoutingLevel]
      lset levels 2 [expr {min([lindex $levels 2], $bottom)}]
      lset levels 3 [expr {max([lindex $levels 3], $top)}]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
      lset levels 0 [expr {min([lindex $levels 0], $level)}]
      lset levels 1 [expr {max([lindex $levels 1], $level)}]
    }
  }
  return $levels
}

proc swire_levels {net} {
  set high 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      set high [expr {max($high, [$layer getRoutingLevel])}]
    }
  }
  return $high
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  return [$wire getLength]
}

# One line a shape, in the order of the wire, for comparing two reads.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set lines {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set name [$via getName]
    } else {
      set name [[$shape getTechLayer] getName]
    }
    lappend lines "$name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
  }
  return [join $lines \n]
}

proc count_report_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set count 0
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[string match -nocase "violation type*" [string trim $line]]} {
      incr count
    }
  }
  close $channel
  return $count
}
