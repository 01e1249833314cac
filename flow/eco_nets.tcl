# Long nets that the earlier rounds left, timed on the extraction of the pin round
#
# Every earlier ECO round judges the nets that it changes on placement estimates, so a net that it
# left long can come out of extraction over the slew limit: in run r67 an o2111ai_4 in u_substitution
# drove one nand2_2 over 373 um of wire at 1.045 ns at the slow corner, on the worst setup path. The
# same holds for the clock tree's branch nets, which the tree builder sized on estimates: in r67 the
# branch buffer engine_clk_tree_3_3_14 sat in the cluster of its 14 siblings and drove three leaf
# buffers 0.9 to 1.1 mm away, and its sinks came last in the core_clk tree, 0.14 ns after the next.
# This round reads the extraction of the pin round and
#   - splits each signal net with a pin within 5% of the 1 ns slew limit, unless a buffer of
#     buf_8's drive or more drives it, by a buf_8 beside its driver, which takes the wire and loads,
#   - gives the clock-tree net on the path to the latest core_clk sinks a second driver when its loads
#     see a slew over 0.45 ns, each driver taking one cluster of the loads, for as long as the latest
#     arrival improves (at most three nets), and
#   - takes the leaf buffer of the earliest core_clk sink one size down while the spread of arrivals
#     is over 0.58 ns, for as long as the spread falls and setup and hold hold (at most four leaves).
# Changed connections go on new nets, so that the extraction read for the rest of the design never
# times a net whose pins have changed, and each new net gets a placement estimate. That estimate can
# be short for a clock net: in r68 the clock step read the latest sink at 3.410 ns, and the extraction
# of the final layout 3.506 ns, since the kept branch still runs round u_sym's SRAM (1,378 um of wire).
# The guide patch below repeats the one in flow/eco.tcl, which is left as it is so that the earlier
# stages' inputs stay those of r67.

source flow/libraries.tcl
source flow/wire_reach.tcl
source flow/reset_wires.tcl
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 8}]
set nets_source $::env(NETS_SOURCE)
set nets_name $::env(NETS_NAME)
set dry_run [expr {[info exists ::env(NETS_DRY_RUN)] && $::env(NETS_DRY_RUN)}]
read_db $flow_out/$nets_source.odb
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Time on this round's source extraction, with placement estimates for every net made below
proc read_timing {} {
  global flow_out nets_source
  estimate_parasitics -placement
  foreach {corner spef_corner} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    read_spef -corner $corner $flow_out/${nets_source}_$spef_corner.spef
  }
}
proc slack_summary {} {
  format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}]
}
proc sta_pin {iterm} {
  get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc is_diode {inst} {
  string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]
}
# The earliest and latest core_clk sinks: arrival in ns and pin of each, over register clock pins and
# SRAM clock pins
proc core_sink_range {} {
  set latest -1e9
  set earliest 1e9
  set pins [get_pins [all_registers -clock core_clk -clock_pins]]
  foreach inst [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[string match "clk*" [get_property $pin lib_pin_name]]} {
        lappend pins $pin
      }
    }
  }
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $pin
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $pin
    }
  }
  list $earliest $earliest_pin $latest $latest_pin
}
proc latest_core_sink {} {
  lrange [core_sink_range] 2 3
}
# The worst slew at a net's input pins at either corner, diodes left out
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_diode [$iterm getInst]] || [[[$iterm getInst] getMaster] isBlock]} continue
    set pin [sta_pin $iterm]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
proc center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# A net's routing guides, as lists of layer, via layer, box and flags
proc guide_list {net} {
  lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
  }
}
# Old guides for each net that this round routes again, by the net's final name
set old_guides [dict create]
proc keep_guides {name guides} {
  global old_guides
  if {[llength $guides]} {
    dict set old_guides $name $guides
  }
}

# Move a net's connections onto a new net of the same type and rule, and destroy the old one
# The antenna diodes move too. In the first run of this stage (r68) they were removed, the clock
# branch split below then broke the antenna rule at its two leaf inputs, and the repair round that
# followed left a met2 short over u_sym's SRAM that 64 router iterations did not clear.
proc renew_net {net suffix} {
  global block
  set new [odb::dbNet_create $block [$net getName]_$suffix]
  $new setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $new setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $new
  }
  odb::dbNet_destroy $net
  return $new
}

read_timing
set reach_before [wire_reach]
puts "before the net ECO: [slack_summary]"
lassign [latest_core_sink] latest_before latest_pin
puts [format "latest core_clk sink before: %.3f ns at %s" $latest_before [get_full_name $latest_pin]]
set diodes_moved 0
set new_insts {}
# Incremental global routing is opened ahead of every edit, so that it routes each net made below.
if {!$dry_run} {
  global_route -start_incremental
}

# Find signal nets with a pin within 5% of the slew limit
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
  # A buffer beside a buffer of the same drive or more adds delay and no drive: such nets are listed.
  set big_buffer [regexp {^sky130_fd_sc_hd__(clk)?buf_(8|12|16)$} [[[$driver getInst] getMaster] getName]]
  set worst [load_slew $net]
  set driver_slew [get_property [sta_pin $driver] slew_max]
  if {max($worst, $driver_slew) > 0.95} {
    if {$big_buffer} {
      puts [format "not split: %s, %.3f ns, driven by the %s %s" [$net getName] [expr {max($worst, $driver_slew)}] \
        [[[$driver getInst] getMaster] getName] [[$driver getInst] getName]]
    } else {
      lappend split_nets [list $net [expr {max($worst, $driver_slew)}]]
    }
  }
}
puts "signal nets with a pin over 0.95 ns: [llength $split_nets]"

# Split each by a buffer beside its driver
# The buffer takes the old net's wire and loads, and the driver sees only the buffer's input. In the
# first run of this stage (r68) the buffer stood halfway to the loads, and the global router of this
# session, which counts the kept wires as blockages, took the driver's half of u_substitution's net
# over 1,201 um for 185 um between its pins. Beside the driver, both new nets keep the old net's
# guides (see the routing below).
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
foreach pair $split_nets {
  lassign $pair net slew
  set name [$net getName]
  set guides [guide_list $net]
  set driver [$net getFirstOutput]
  lassign [center $driver] dx dy
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && ![is_diode [$iterm getInst]] ? $iterm : [continue]}
  }]
  set length [tcl::mathfunc::max {*}[lmap iterm $loads {
    lassign [center $iterm] x y
    expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}
  }]]
  set net [renew_net $net eco_in]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_eco_split]
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_eco_out]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  # The antenna diodes stand beside the loads, and go with them
  foreach iterm [$net getITerms] {
    if {[is_diode [$iterm getInst]]} {
      $iterm disconnect
      $iterm connect $out
      incr diodes_moved
    }
  }
  keep_guides [$net getName] $guides
  keep_guides [$out getName] $guides
  lappend new_insts $buffer
  puts [format "split %s: %.3f ns, driver %s (%s), %d loads up to %.0f um away" $name $slew \
    [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [llength $loads] $length]
}
read_timing
puts "after the signal splits (estimate for new nets): [slack_summary]"

# Give the slow branch on the path to the latest core_clk sink a second driver
# The path is walked from the sink up through the tree's buffers; the net with the highest load slew
# on it is split if that slew is over 0.45 ns. The loads are cut in two clusters along the axis of
# their wider spread, at the widest gap, and the new driver takes the cluster farther from the old
# one; both sit at the old driver's place, so the parent net only gains a pin beside it. A split that
# does not bring the latest arrival forward is taken back.
set clock_splits 0
for {set round 0} {$round < 3} {incr round} {
  lassign [latest_core_sink] latest sink
  set iterm [sta::sta_to_db_pin $sink]
  set best ""
  set best_slew 0.45
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[$driver getInst] getMaster]
    set slew [load_slew $net]
    if {[string match sky130_fd_sc_hd__clkbuf_* [$master getName]] && $slew > $best_slew} {
      set best $net
      set best_slew $slew
    }
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL"} break
  }
  if {$best eq ""} {
    puts [format "clock round %d: no branch over 0.45 ns on the path to %s (%.3f ns)" $round [get_full_name $sink] $latest]
    break
  }
  set name [$best getName]
  set driver [$best getFirstOutput]
  set driver_inst [$driver getInst]
  set loads [lmap iterm [$best getITerms] {
    expr {[$iterm isInputSignal] && ![is_diode [$iterm getInst]] ? $iterm : [continue]}
  }]
  if {[llength $loads] < 2} {
    puts "clock round $round: $name has one load"
    break
  }
  # Cut the loads at the widest gap along the axis of the wider spread
  set xs [lmap iterm $loads {lindex [center $iterm] 0}]
  set ys [lmap iterm $loads {lindex [center $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [center $iterm] $axis]}]]
  set gap -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set d [expr {[lindex $sorted $i 1] - [lindex $sorted [expr {$i - 1}] 1]}]
    if {$d > $gap} {
      set gap $d
      set cut $i
    }
  }
  set first [lmap row [lrange $sorted 0 [expr {$cut - 1}]] {lindex $row 0}]
  set second [lmap row [lrange $sorted $cut end] {lindex $row 0}]
  lassign [center $driver] dx dy
  set d1 [tcl::mathfunc::min {*}[lmap iterm $first {lassign [center $iterm] x y; expr {abs($x - $dx) + abs($y - $dy)}}]]
  set d2 [tcl::mathfunc::min {*}[lmap iterm $second {lassign [center $iterm] x y; expr {abs($x - $dx) + abs($y - $dy)}}]]
  set moved [expr {$d1 > $d2 ? $first : $second}]
  set input_net [[$driver_inst findITerm A] getNet]
  set guides [guide_list $best]
  set kept_net [renew_net $best eco_a]
  set twin [odb::dbInst_create $block [$driver_inst getMaster] [$driver_inst getName]_eco_twin]
  $twin setLocation {*}[$driver_inst getLocation]
  $twin setPlacementStatus PLACED
  set twin_net [odb::dbNet_create $block ${name}_eco_b]
  $twin_net setSigType CLOCK
  if {[$kept_net getNonDefaultRule] ne "NULL"} {
    $twin_net setNonDefaultRule [$kept_net getNonDefaultRule]
  }
  [$twin findITerm A] connect $input_net
  [$twin findITerm X] connect $twin_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $twin_net
  }
  read_timing
  lassign [latest_core_sink] after after_pin
  puts [format "clock round %d: %s (%.3f ns at its loads) split, %d of %d loads to %s; latest core_clk sink %.3f -> %.3f ns (%s)" \
    $round $name $best_slew [llength $moved] [llength $loads] [$twin getName] $latest $after [get_full_name $after_pin]]
  if {$after >= $latest - 0.005} {
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $kept_net
    }
    odb::dbInst_destroy $twin
    odb::dbNet_destroy $twin_net
    read_timing
    puts "clock round $round: taken back"
    break
  }
  lappend new_insts $twin
  keep_guides [$kept_net getName] $guides
  keep_guides [$twin_net getName] $guides
  incr clock_splits
}

# Delay the earliest leaf while the skew is over 0.58 ns
# The spread of core_clk arrivals has a cap of 0.6 ns (specification, core_clk tree); 20 ps are kept
# for the difference between the estimates of the new clock nets and their extraction. The leaf buffer
# of the earliest sink goes one size down (clkbuf_16 to 8 to 4) at its place, and the change is
# taken back unless the skew falls by 5 ps or more with setup and hold no worse than before or
# above zero and 0.05 ns.
set leaf_resizes 0
set setup_start [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_start [expr {[sta::worst_slack_cmd min] * 1e9}]
for {set round 0} {$round < 4} {incr round} {
  lassign [core_sink_range] earliest earliest_pin latest latest_pin
  set skew [expr {$latest - $earliest}]
  if {$skew <= 0.58} break
  set leaf [[[sta::sta_to_db_pin $earliest_pin] getNet] getFirstOutput]
  set leaf_inst [$leaf getInst]
  set old_master [[$leaf_inst getMaster] getName]
  set smaller [dict create sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4]
  if {![dict exists $smaller $old_master]} {
    puts "leaf round $round: the earliest sink's driver [$leaf_inst getName] is a $old_master"
    break
  }
  $leaf_inst swapMaster [[ord::get_db] findMaster [dict get $smaller $old_master]]
  lassign [core_sink_range] new_earliest new_earliest_pin new_latest new_latest_pin
  set new_skew [expr {$new_latest - $new_earliest}]
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "leaf round %d: %s %s -> %s, skew %.3f -> %.3f ns (earliest %s), setup WNS %.3f, hold WNS %.3f ns" \
    $round [$leaf_inst getName] $old_master [dict get $smaller $old_master] $skew $new_skew \
    [get_full_name $new_earliest_pin] $setup $hold]
  if {$new_skew > $skew - 0.005 || $setup < min($setup_start, 0.0) || $hold < min($hold_start, 0.05)} {
    $leaf_inst swapMaster [[ord::get_db] findMaster $old_master]
    puts "leaf round $round: taken back"
    break
  }
  if {[lsearch -exact $new_insts $leaf_inst] < 0} {
    lappend new_insts $leaf_inst
  }
  incr leaf_resizes
}
lassign [core_sink_range] earliest_after earliest_pin
puts [format "earliest core_clk sink after: %.3f ns at %s, %d leaf buffers resized" $earliest_after \
  [get_full_name $earliest_pin] $leaf_resizes]
lassign [latest_core_sink] latest_after latest_pin
puts [format "latest core_clk sink after: %.3f ns at %s (%.3f before), %d clock nets split" \
  $latest_after [get_full_name $latest_pin] $latest_before $clock_splits]
puts "after the net ECO (estimate for new nets): [slack_summary]"
report_check_types -max_slew -max_capacitance -violators
puts "antenna diodes moved with the loads of split signal nets: $diodes_moved"
if {$dry_run} {
  exit
}

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the new nets and the parent clock nets that gained a pin
set touched 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      if {![dict exists $old_guides [$net getName]]} {
        keep_guides [$net getName] [guide_list $net]
      }
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "new cells: [llength $new_insts], routed nets with a new pin: $touched"
global_route -end_incremental -congestion_iterations 0 -allow_congestion \
  -congestion_report_file $flow_out/reports/${nets_name}_congestion.rpt

# Route each changed net in the guides of the net it came from
# As in the ECO rounds (flow/eco.tcl): a pin up to four gcells off those guides is joined to the
# nearest one by a patch one gcell wide, across then up, on every routing layer, and a net with a pin
# further off keeps its new global route. The gcell is the side of the smallest square guide among
# the first 100 nets that have one.
set gcell 0
set gcell_nets 0
foreach net [$block getNets] {
  foreach guide [guide_list $net] {
    lassign $guide layer via_layer x0 y0 x1 y1
    if {$x1 - $x0 == $y1 - $y0 && ($gcell == 0 || $x1 - $x0 < $gcell)} {
      set gcell [expr {$x1 - $x0}]
    }
  }
  if {$gcell > 0 && [incr gcell_nets] > 100} break
}
set routing_layers [lmap name {li1 met1 met2 met3 met4} {[[ord::get_db] getTech] findLayer $name}]
proc guide_patch {box target} {
  global gcell routing_layers
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign $target x0 y0 x1 y1
  set tx [expr {min(max($px, $x0), $x1 - 1)}]
  set ty [expr {min(max($py, $y0), $y1 - 1)}]
  set ix [expr {$px / $gcell}]
  set iy [expr {$py / $gcell}]
  set jx [expr {$tx / $gcell}]
  set jy [expr {$ty / $gcell}]
  set strips [list \
    [list [expr {min($ix, $jx) * $gcell}] [expr {$iy * $gcell}] [expr {(max($ix, $jx) + 1) * $gcell}] [expr {($iy + 1) * $gcell}]] \
    [list [expr {$jx * $gcell}] [expr {min($iy, $jy) * $gcell}] [expr {($jx + 1) * $gcell}] [expr {(max($iy, $jy) + 1) * $gcell}]]]
  set guides {}
  foreach strip $strips {
    foreach layer $routing_layers {
      lappend guides [list $layer $layer {*}$strip 0 0 0]
    }
  }
  return $guides
}
set restored 0
set patched 0
set kept {}
dict for {name guides} $old_guides {
  set net [$block findNet $name]
  if {$net eq "NULL" || $gcell == 0} {
    lappend kept $name
    continue
  }
  set covered 1
  set patches {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set nearest inf
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1
      set distance [expr {max($x0 - [$box xMax], [$box xMin] - $x1, 0) + max($y0 - [$box yMax], [$box yMin] - $y1, 0)}]
      if {$distance < $nearest} {
        set nearest $distance
        set target [list $x0 $y0 $x1 $y1]
      }
    }
    if {$nearest > 4 * $gcell} {
      set covered 0
      break
    } elseif {$nearest > 0} {
      lappend patches {*}[guide_patch $box $target]
    }
  }
  if {!$covered} {
    lappend kept $name
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide [concat $guides $patches] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    set new [odb::dbGuide_create $net $layer $via_layer $rect $congested]
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $to_term
  }
  incr restored
  if {[llength $patches]} {
    incr patched
  }
}
puts "net ECO guides: gcell [expr {$gcell / double($dbu)}] um, $restored nets routed in old guides ($patched with\
  a patch), [llength $kept] in new global routes ([lrange $kept 0 4])"
remove_reset_wires $block
detailed_route -output_drc $flow_out/reports/${nets_name}_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $flow_out/reports/${nets_name}_antennas.rpt]
puts "net route: $violations routing violations, $antennas nets over the antenna ratio"
if {$violations == 0 && $antennas > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10 -allow_congestion
  remove_reset_wires $block
  detailed_route -output_drc $flow_out/reports/${nets_name}_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $flow_out/reports/${nets_name}_antennas.rpt]
  puts "net antenna round: $violations routing violations, $antennas nets over the antenna ratio"
}
global_connect

# Count unrouted nets and detours
set unrouted [lmap net [$block getNets] {
  expr {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
    ? [$net getName] : [continue]}
}]
set detours [check_wire_reach $reach_before [wire_reach] "net ECO wire reach"]
puts "after the net ECO: $violations routing violations, $antennas nets with antenna violations"
if {$violations > 0 || [llength $unrouted] > 0 || $detours > 0} {
  puts "ECO FAIL: detailed routing ends with $violations violations, [llength $unrouted] unrouted nets\
    ([lrange $unrouted 0 4]) and $detours detours"
  write_db $flow_out/${nets_name}_failed.odb
  exit 1
}
write_db $flow_out/$nets_name.odb
