# Clock tree, timing repair and legalization

source flow/libraries.tcl
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
read_db $flow_out/3_2_place.odb
source flow/parasitics.tcl
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Remove the placement stand-in buffers from the gated clock
# Placement split engine_clk into one clkbuf_16 per 250 um square. Each is taken out and its loads go
# back on engine_clk, so that the tree builder sees every sink of the gate.
set gate [$block findInst u_clock_control/u_root_gate/u_cell]
set gated_clock [[$gate findITerm GCLK] getNet]
set stand_ins {}
foreach iterm [$gated_clock getITerms] {
  set inst [$iterm getInst]
  if {[string match "*engine_clk_split_buffer_*" [$inst getName]]} {
    lappend stand_ins $inst
  }
}
foreach inst $stand_ins {
  set split_net [[$inst findITerm X] getNet]
  set loads [lmap iterm [$split_net getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated_clock
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $split_net
}
set gated_sinks [llength [$gated_clock getITerms]]
puts "removed [llength $stand_ins] stand-in buffers, engine_clk has $gated_sinks pins"
foreach iterm [$gated_clock getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[string match "sky130_fd_sc_hd__*buf*" [$master getName]] || [string match "sky130_fd_sc_hd__inv*" [$master getName]]} {
    error "buffer [[$iterm getInst] getName] still on engine_clk"
  }
}

# Move the root gate to the centre of the core
set core [ord::get_db_core]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
$gate setLocation $centre_x $centre_y
$gate setPlacementStatus PLACED
detailed_placement
lassign [$gate getLocation] gate_x gate_y
puts [format "root gate at %.1f %.1f um" [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]]

# Take the rx_clk pins of the receive buffers off their clock net
# The tree builder would give the macros a tree of their own, clocked apart from their capture registers.
# Each is hung on the nearest leaf of the rx_clk register tree once that tree is built. The engine-side
# SRAM clock pins are sinks of the core_clk register tree below.
set rx_sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq "rx_clk"} {
      lappend rx_sram_pins $iterm
      $iterm disconnect
    }
  }
}

# Buffer the core_clk pin
# The port's modelled driver is weak, and a root buffer at the centre of the sinks, 1.2 mm away, costs
# over a nanosecond of slew on the port's wire. A clkbuf_16 just inside the east pin drives the trunk
# to the root gate instead.
set clock_port [[$block findBTerm core_clk] getBBox]
set port_y [expr {([$clock_port yMin] + [$clock_port yMax]) / 2.0 / $dbu}]
set port_x [expr {[$core xMax] / double($dbu) - 20.0}]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net core_clk -location [list $port_x $port_y] \
  -buffer_name core_clk_input_buffer -net_name core_clk_trunk
set trunk [[$gate findITerm CLK] getNet]
$trunk setSigType CLOCK

# Build the core_clk trees
# Every stage of r14's tree was a clkbuf_16 loaded with 290 to 460 fF, because each buffer drove all its
# children over their whole region. Here a group's sinks are split by count into parts, and each part
# gets its own clkbuf_16 at the group's hub, which drives one wire to the part's hub and the few
# buffers there. Every sink then sees the same number of stages, each loaded with about 50 to 150 fF.
# Leaves of at most 14 sinks stand at their sinks' centroid, so that the clock pins see under 150 ps of
# slew at the typical corner (plan, clock tree section).
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set tree_levels {4 4 8}
if {[info exists ::env(CTS_LEVELS)]} {
  set tree_levels $::env(CTS_LEVELS)
}
set ungated_levels {2 2 2}
if {[info exists ::env(CTS_UNGATED_LEVELS)]} {
  set ungated_levels $::env(CTS_UNGATED_LEVELS)
}
set leaf_size 14
if {[info exists ::env(CTS_LEAF)]} {
  set leaf_size $::env(CTS_LEAF)
}
set max_leaves 4
if {[info exists ::env(CTS_MAX_LEAVES)]} {
  set max_leaves $::env(CTS_MAX_LEAVES)
}
if {[info exists ::env(CTS_CELL)]} {
  set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__$::env(CTS_CELL)]
}
set leaf_spread [expr {200 * $dbu}]
if {[info exists ::env(CTS_SPREAD)]} {
  set leaf_spread [expr {$::env(CTS_SPREAD) * $dbu}]
}
set buffer_count 0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Move a point off any SRAM to the nearest edge outside it
proc free_point {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 5000 && $x < $x1 + 5000 && $y > $y0 - 5000 && $y < $y1 + 5000} {
      set moves [list [list [expr {$x0 - 5000}] $y] [list [expr {$x1 + 5000}] $y] \
        [list $x [expr {$y0 - 5000}]] [list $x [expr {$y1 + 5000}]]]
      set best ""
      set best_distance 1e18
      foreach move $moves {
        lassign $move mx my
        set distance [expr {abs($mx - $x) + abs($my - $y)}]
        if {$distance < $best_distance && ![point_blocked $mx $my]} {
          set best $move
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        return $best
      }
    }
  }
  return [list $x $y]
}

proc point_blocked {x y} {
  global macro_boxes core
  if {$x < [$core xMin] || $x > [$core xMax] - 20000 || $y < [$core yMin] || $y > [$core yMax] - 3000} {
    return 1
  }
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 5000 && $x < $x1 + 5000 && $y > $y0 - 5000 && $y < $y1 + 5000} {
      return 1
    }
  }
  return 0
}

proc add_buffer {name x y input_net loads {master ""}} {
  global block buffer_master buffer_count
  if {$master eq ""} {
    set master $buffer_master
  }
  lassign [free_point $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  incr buffer_count
  return $inst
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Halve {x y iterm} items by count across the longer side of their spread
proc halve {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Split items into a power of two of parts, or down to groups of at most size
proc split_parts {items parts} {
  if {$parts <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  lassign [halve $items] first second
  return [concat [split_parts $first [expr {$parts / 2}]] [split_parts $second [expr {$parts / 2}]]]
}

proc spread {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc bisect {items size {max_spread ""}} {
  global leaf_spread
  if {$max_spread eq ""} {
    set max_spread $leaf_spread
  }
  if {[llength $items] <= 1 || ([llength $items] <= $size && [spread $items] <= $max_spread)} {
    return [list $items]
  }
  lassign [halve $items] first second
  return [concat [bisect $first $size $max_spread] [bisect $second $size $max_spread]]
}

# Drive items below net from a hub, one buffer per part, down to the leaves
# At the last level each part's leaves are shared out among buffers at the hub, at most max_leaves to
# a buffer, because a sparse part breaks into many leaves.
proc build_level {net items levels hub_x hub_y prefix} {
  global leaf_size max_leaves
  if {[llength $levels] == 1} {
    set index 0
    foreach group [split_parts $items [lindex $levels 0]] {
      set leaves [lmap leaf [bisect $group $leaf_size] {list {*}[centroid $leaf] $leaf}]
      foreach chunk [bisect $leaves $max_leaves 1e18] {
        set inst [add_buffer ${prefix}_$index $hub_x $hub_y $net {}]
        set leaf_index 0
        foreach leaf $chunk {
          lassign $leaf x y sinks
          add_buffer ${prefix}_${index}_leaf_$leaf_index $x $y [[$inst findITerm X] getNet] [lmap item $sinks {lindex $item 2}]
          incr leaf_index
        }
        incr index
      }
    }
    return
  }
  set index 0
  foreach group [split_parts $items [lindex $levels 0]] {
    lassign [centroid $group] x y
    set inst [add_buffer ${prefix}_$index $hub_x $hub_y $net {}]
    build_level [[$inst findITerm X] getNet] $group [lrange $levels 1 end] $x $y ${prefix}_$index
    incr index
  }
}

proc sink_items {sinks} {
  lmap iterm $sinks {list {*}[iterm_centre $iterm] $iterm}
}

# Build the gated tree over every sink of the gate, the engine-side SRAM clock pins included
set gated_sinks [lmap iterm [$gated_clock getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set gated_pins [lmap iterm $gated_sinks {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
build_level $gated_clock [sink_items $gated_sinks] $tree_levels $gate_x $gate_y engine_clk_tree
puts "engine_clk: [llength $gated_sinks] sinks, levels $tree_levels, leaves of at most $leaf_size, $buffer_count buffers"

# Build the ungated tree below a buffer beside the gate
# Its 218 sinks take smaller splits, and the delay cells inserted below balance it to the gated tree.
set ungated_sinks [lmap iterm [$trunk getITerms] {expr {[$iterm isInputSignal] && [$iterm getInst] ne $gate ? $iterm : [continue]}}]
set ungated_pins [lmap iterm $ungated_sinks {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
set ungated_root [add_buffer core_clk_ungated_root [expr {$gate_x - 30000}] $gate_y $trunk {}]
build_level [[$ungated_root findITerm X] getNet] [sink_items $ungated_sinks] $ungated_levels \
  [expr {$gate_x - 30000}] $gate_y core_clk_tree
puts "core_clk tree buffers: $buffer_count"

# Build the small hclk and rx_clk trees
clock_tree_synthesis -clk_nets {hclk rx_clk} -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -dont_use_dummy_load -apply_ndr none

# Move register clock pins off the inner nets of the hclk and rx_clk trees
# The tree builder can hang a register on a net that also drives the next level's buffers: in runs r63
# and r65 one rx_clk register sat on an 809 um level-2 net and saw 242 ps of slew at the typical corner,
# over the specification's 150 ps. Each such pin goes to the leaf net with the nearest load, so that every
# register keeps the leaves' depth.
foreach clock {hclk rx_clk} {
  set leaf_nets {}
  set inner_pins {}
  foreach net [$block getNets] {
    if {![string match "clknet_*_$clock" [$net getName]]} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match "sky130_fd_sc_hd__clkbuf_*" [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      } else {
        lappend registers $iterm
      }
    }
    if {$buffers == 0} {
      lappend leaf_nets $net
    } else {
      lappend inner_pins {*}$registers
    }
  }
  foreach iterm $inner_pins {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set from [$iterm getNet]
    set best ""
    set best_distance 1e18
    foreach net $leaf_nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "no $clock leaf net for [[$iterm getInst] getName]"
    }
    $iterm disconnect
    $iterm connect $best
    puts [format "%s/%s moved from %s to leaf %s (nearest load %.1f um)" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$from getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  }
  puts "$clock: [llength $inner_pins] register clock pins moved off inner tree nets"
}

# Drive each receive-buffer rx_clk pin from a buffer of its own
# Hung straight on the nearest rx_clk leaf, 180 um away, the pin saw 315 ps of slew at the slow corner.
# A clkbuf_16 at the pin takes its input from the net above that leaf, so the pin keeps the leaves' depth.
set leaves {}
foreach net [$block getNets] {
  if {![string match "clknet_*rx_clk" [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match "sky130_fd_sc_hd__clkbuf_*" [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $net
      break
    }
  }
}
set index 0
foreach iterm $rx_sram_pins {
  lassign [iterm_centre $iterm] pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach net $leaves {
    foreach load [$net getITerms] {
      lassign [[$load getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  set parent [[[$best getFirstOutput] getInst] findITerm A]
  set buffer [add_buffer rx_clk_macro_buffer_$index $pin_x $pin_y [$parent getNet] [list $iterm]]
  puts [format "%s/%s driven by %s from the net above %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$best getName]]
  incr index
}

# Time with the built tree
# The SDC is read again with the tree marked built, so that the port delays count from the mean
# arrival at the port registers.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# Balance the ungated branch, hclk and rx_clk to the gated tree
# In shift mode one test clock drives all three ports, so the port registers of every domain must
# arrive within 1.5 ns of their mean, and paths between domains are timed on that one clock. Delay
# cells at the head of each branch bring its mean arrival up to the gated tree's, short of passing it
# by more than 0.1 ns, and hclk short of 3.3 ns at its latest sink, 0.2 ns under its cap.
proc mean_arrival {pins} {
  set total 0.0
  set latest 0.0
  foreach name $pins {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set total [expr {$total + $arrival}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [list [expr {$total / [llength $pins]}] $latest]
}

proc clock_pins {clock} {
  lmap pin [get_pins [all_registers -clock $clock -clock_pins]] {get_full_name $pin}
}

proc balance_branch {net pins target cap x y prefix} {
  global block
  set added 0
  foreach master_name {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkbuf_2} {
    set master [[ord::get_db] findMaster $master_name]
    while {$added < 12} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set name ${prefix}_delay_[expr {$added + 1}]
      set inst [add_buffer $name $x $y $net $loads [[ord::get_db] findMaster $master_name]]
      estimate_parasitics -placement
      lassign [mean_arrival $pins] mean latest
      if {$mean > $target + 0.1 || $latest > $cap} {
        set output [[$inst findITerm X] getNet]
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        break
      }
      incr added
      set net [[$inst findITerm X] getNet]
    }
  }
  lassign [mean_arrival $pins] mean latest
  puts [format "%s: %d delay cells, mean %.3f ns, latest %.3f ns, gated mean %.3f ns" $prefix $added $mean $latest $target]
}

set gated_mean [lindex [mean_arrival $gated_pins] 0]
lassign [$ungated_root getLocation] root_x root_y
balance_branch [[$ungated_root findITerm X] getNet] $ungated_pins $gated_mean 1e9 [expr {$root_x - 10000}] $root_y core_clk_ungated
foreach clock {hclk rx_clk} {
  set port_box [[$block findBTerm $clock] getBBox]
  set x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin] + 20000), [$core xMax] - 20000)}]
  set y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin] + 20000), [$core yMax] - 20000)}]
  # Drive the wire to the tree's root from a clock buffer just inside the port
  # The tree builder puts the root buffer at the middle of the sinks: in run r63 rx_clk's root stood
  # 885 um from its port, and the port's driver (the SDC's buf_2) gave that wire 1.388 ns of slew at
  # the slow corner, over the 1 ns limit. The delay cells below go between the port and this buffer,
  # so none of them drives the long wire either.
  set port_net [$block findNet $clock]
  set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  add_buffer ${clock}_port_buffer $x $y $port_net $port_loads [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  estimate_parasitics -placement
  balance_branch $port_net [clock_pins $clock] $gated_mean [expr {$clock eq "hclk" ? 3.3 : 1e9}] $x $y $clock
}
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_clock_skew -digits 3

# Report the clock pins' slew at the slow corner
set worst_slew 0.0
foreach pin [get_pins [all_registers -clock_pins]] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
puts [format "clock pins: worst slew %.3f ns at the slow corner" $worst_slew]
if {[info exists ::env(CTS_STOP)]} {
  detailed_placement
  write_db $flow_out/4_cts.odb
  exit
}
puts [format "after tree: setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Legalize the tree buffers
detailed_placement

# Repair setup, then hold with a margin at the fast corner
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_connect

# Report slack
estimate_parasitics -placement
set summary [format "setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns, cell area %.0f um2, utilization %.1f%%" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[rsz::design_area] * 1e12}] [expr {100 * [rsz::utilization]}]]
puts "cts: $summary"
file mkdir $flow_out/reports
set out [open $flow_out/reports/4_cts_summary.txt w]
puts $out $summary
close $out
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 3 > $flow_out/reports/4_cts_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> $flow_out/reports/4_cts_timing.txt

write_db $flow_out/4_cts.odb
