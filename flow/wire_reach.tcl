# How far each net's wire reaches beyond the box of its pins
# Sourced by the ECO. Run r27's ECO routed the nets it had changed across up to 870 um beyond their
# pins (23 nets over 400 um, against 2 in the routing stage it started from), because the global router
# of a fresh session counts the kept wires as blockages and sent the changed nets round them.

# Return a dict of net name to the reach in um, for every routed signal net of two or more pins
proc wire_reach {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set reach [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    if {[llength $boxes] < 2} continue
    set x0 [set y0 inf]
    set x1 [set y1 -inf]
    foreach box $boxes {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set reach_dbu 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        set reach_dbu [expr {max($reach_dbu, $x0 - $x, $x - $x1, $y0 - $y, $y - $y1)}]
      }
    }
    dict set reach [$net getName] [expr {$reach_dbu / $dbu}]
  }
  return $reach
}

# Compare the reach after an edit with the reach before it
# A detour is a net that reaches more than 400 um beyond its pins and 200 um further than it did
# before (a new net counts from zero). Prints the counts and the worst nets, returns the detours.
proc check_wire_reach {before after label} {
  set rows {}
  foreach {name reach} $after {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : 0.0}]
    if {$reach > $old + 1.0} {
      lappend rows [list $name $old $reach]
    }
  }
  set rows [lsort -real -decreasing -index 2 $rows]
  set detours [lmap row $rows {expr {[lindex $row 2] > 400 && [lindex $row 2] - [lindex $row 1] > 200 ? $row : [continue]}}]
  set counts [lmap limit {50 100 200 400} {
    format "%d over %d um" [llength [lmap row $rows {expr {[lindex $row 2] > $limit ? 1 : [continue]}}]] $limit
  }]
  puts "$label: [llength $rows] nets reach further beyond their pins than before ([join $counts {, }]),\
    [llength $detours] detours"
  foreach row [lrange $rows 0 9] {
    puts [format "  %-50s %7.1f um before, %7.1f um after" {*}$row]
  }
  return [llength $detours]
}

# Length in um of a net's routed wire, vias not counted
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op <= 3} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne {}} {
        incr total [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set last {}
    }
  }
  return [expr {$total / double([[ord::get_db_block] getDefUnits])}]
}

# Report the nets whose wire grew by over 100 um and to over twice its length before an edit
# before is a dict of net name to length; nets no longer present are skipped.
proc report_length_growth {before label} {
  set block [ord::get_db_block]
  set rows {}
  foreach {name old} $before {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set new [wire_length $net]
    if {$new > $old + 100 && $new > 2 * $old} {
      lappend rows [list $name $old $new]
    }
  }
  set rows [lsort -real -decreasing -index 2 $rows]
  puts "$label: [llength $rows] of [dict size $before] nets grew by over 100 um to over twice their length"
  foreach row [lrange $rows 0 9] {
    puts [format "  %-50s %7.1f um before, %7.1f um after" {*}$row]
  }
  return [llength $rows]
}

# How far the guides of the given nets reach beyond the box of their pins: counts over 50, 100, 200
# and 400 um
proc guide_reach {nets} {
  set counts [dict create 50 0 100 0 200 0 400 0]
  foreach net $nets {
    set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    if {[llength $boxes] < 2} continue
    set x0 [set y0 inf]
    set x1 [set y1 -inf]
    foreach box $boxes {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set reach 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set reach [expr {max($reach, $x0 - [$box xMin], [$box xMax] - $x1, $y0 - [$box yMin], [$box yMax] - $y1)}]
    }
    set reach [expr {$reach / double([[ord::get_db_block] getDefUnits])}]
    foreach limit {50 100 200 400} {
      if {$reach > $limit} {
        dict incr counts $limit
      }
    }
  }
  join [lmap {limit count} $counts {format "%d over %d um" $count $limit}] ", "
}
