# Timing ECO on the routed database

source flow/libraries.tcl
source flow/wire_reach.tcl
source flow/reset_wires.tcl
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 8}]
set mode $::env(ECO_MODE)
set eco_source $::env(ECO_SOURCE)
set eco_name $::env(ECO_NAME)
read_db $flow_out/$eco_source.odb
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Read the parasitics extracted in a session of their own
set block [ord::get_db_block]
foreach {corner spef_corner} {slow ss_100C_1v60 fast ff_n40C_1v95} {
  read_spef -corner $corner $flow_out/${eco_source}_$spef_corner.spef
}
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc slack_summary {} {
  format "setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}]
}

# Find the nets that the router would read back wrongly
# Extraction reorders each wire into long paths, and the router's reader then misses a turn into an
# extended point, which gives a slanted segment (DRT-1010), and takes the layer after every via in
# a path from the path's first layer, which puts wires on the wrong layer after a second via.
proc misread_nets {} {
  set slanted {}
  set layered {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set op [$decoder next]
    set turn 0
    set end {}
    set last {}
    set vias 0
    set found 0
    while {$op != $odb::dbWireDecoder_END_DECODE && !$found} {
      set begin [expr {$turn ? $end : {}}]
      set end {}
      set turn 0
      while {1} {
        if {$op <= 3} {
          set vias 0
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
          set point [lrange [$decoder getPoint] 0 1]
          if {$begin eq {}} {
            set begin $point
          } else {
            set end $point
          }
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
          if {[incr vias] == 2} {
            lappend layered $net
          }
          if {$begin eq {}} {
            set begin $last
          }
        }
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_POINT && $end ne {}} {
          set x [lindex [$decoder getPoint] 0]
          set turn [expr {([lindex $begin 0] == [lindex $end 0]) != ([lindex $end 0] == $x)}]
        }
        if {$op <= 3 || $op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA
            || $op == $odb::dbWireDecoder_END_DECODE || $turn} {
          set last [expr {$end ne {} ? $end : $begin}]
          break
        }
      }
      if {$end ne {} && [lindex $begin 0] != [lindex $end 0] && [lindex $begin 1] != [lindex $end 1]} {
        lappend slanted $net
        set found 1
      }
    }
  }
  return [list $slanted [lsort -unique $layered]]
}

# Check that the router will read every wire as written
lassign [misread_nets] slanted layered
if {[llength $slanted] || [llength $layered]} {
  error "[llength $slanted] nets would read back slanted and [llength $layered] on a wrong layer"
}

set reach_before [wire_reach]
puts "before ECO: [slack_summary]"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Record every cell's master and place, and every net's pins
# Repair swaps the pins of commutative inputs and removes buffers, which changes a net's pins with no
# cell moved or resized. In run r20 three nets kept wires to their old pins and the router stopped on
# their broken connectivity (DRT-0206).
remove_fillers
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Keep every net's wire length and routing guides from before the edits
# The routing stage saved the guides that its detailed router updated, so they follow each net's wire.
# They are taken here, since the antenna repair below removes the wires of the nets it gives diodes,
# and global routing during the repairs rewrites the guides of the nets it routes again.
set length_before [dict create]
set guides_before [dict create]
set net_of_pin [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  foreach iterm [$net getITerms] {
    dict set net_of_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $name
  }
  dict set length_before $name [wire_length $net]
  dict set guides_before $name [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
  }]
}

# Open incremental global routing ahead of every edit
# It routes only the nets that change after it starts. Opened after the repairs in run r25, it left
# 27 of the buffered nets without a route, and the router passed over them without a word.
global_route -start_incremental

# Repair the antennas of the routed wires ahead of the timing repairs
# The slew repair below then sees the diodes' load, and one route serves both (run r25).
set antenna_nets [check_antennas]
puts "before ECO: $antenna_nets nets over the antenna ratio"
if {$antenna_nets > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10 -allow_congestion
}

if {$mode eq "func"} {
  # Delay the hclk and rx_clk trees to the core_clk tree
  # In shift mode one test clock drives all three clock ports, so the port registers' spread and every
  # path between domains are judged on one clock, and the small trees arrive about 2 ns before the
  # core_clk tree. Clock delay buffers just inside each of their ports bring the mean arrival of their
  # registers up towards the core_clk registers' mean, short of passing it by more than 0.1 ns, and
  # short of an hclk insertion over 3.3 ns, which leaves 0.2 ns of the 3.5 ns cap for the routes.
  proc clock_arrivals {clock} {
    set total 0.0
    set latest 0.0
    set count 0
    foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
      set arrival [get_property $pin arrival_max_rise]
      set total [expr {$total + $arrival}]
      set latest [expr {max($latest, $arrival)}]
      incr count
    }
    return [list [expr {$total / $count}] $latest]
  }
  set core_mean [lindex [clock_arrivals core_clk] 0]
  foreach clock {hclk rx_clk} {
    set port_box [[$block findBTerm $clock] getBBox]
    set core_box [ord::get_db_core]
    set x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core_box xMin] + 20000), [$core_box xMax] - 20000)}]
    set y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core_box yMin] + 20000), [$core_box yMax] - 20000)}]
    set net [$block findNet $clock]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_2]
    set added 0
    set cap [expr {$clock eq "hclk" ? 3.3 : 1e9}]
    while {$added < 12} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set buffer [odb::dbInst_create $block $master ${clock}_eco_delay_[expr {$added + 1}]]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${clock}_eco_delayed_[expr {$added + 1}]]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
      }
      lassign [clock_arrivals $clock] mean latest
      if {$mean > $core_mean + 0.1 || $latest > $cap} {
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        break
      }
      incr added
      set net $output
    }
    lassign [clock_arrivals $clock] mean latest
    puts [format "%s: %d delay buffers, register mean %.3f ns and latest %.3f ns, core_clk mean %.3f ns" \
      $clock $added $mean $latest $core_mean]
  }
}

# Repair slew, setup and hold on the extracted parasitics
# Slew and capacitance are repaired in both rounds, so the shift round also repairs the nets that the
# functional round's last antenna diodes loaded (5.151 ns at ss in r26). A margin of 20% quadrupled the
# nets routed again in r27, and the global router, which counts the kept wires as blockages, sent some
# of them far round. In shift mode one test clock drives every domain, so paths into the
# synchronizers, from the reset pins and to the bus outputs get hold and removal checks against the
# core_clk tree, which arrives later than the others.
# Give the nets that the repairs create or change estimates from placement
# With the extraction alone loaded, the repairs timed every net that they made or changed on wire-load
# models (EST-0027), and sized new buffers for no wire: in trial r44 a clkbuf_1 that the slew repair
# added drove 230 fF at 4.2 ns. The placement estimate follows every edit below; the extraction read
# on top of it serves every net that the repairs leave alone. Estimating before the edits stopped
# repair_design with EST-0104 (r36).
estimate_parasitics -placement
foreach {corner spef_corner} {slow ss_100C_1v60 fast ff_n40C_1v95} {
  read_spef -corner $corner $flow_out/${eco_source}_$spef_corner.spef
}
puts "before repair, extracted with placement estimates for new nets: [slack_summary]"

# Repair with margins in the functional round
# On r61's route, 10% slew and capacitance margins and a 0.2 ns setup margin took the round from
# -0.251 to -0.189 ns and from 12 pins near the slew limit to none, for 873 nets routed again (r62).
if {$mode eq "func"} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.2 -repair_tns 100
} else {
  repair_design
}
repair_timing -hold -hold_margin 0.05

# Legalize only new and resized cells
# Unchanged cells are locked around the legalizer and released after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Destroy the wires of every net on a new, resized or moved cell, and of every net whose pins changed
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set moved [dict size $touched]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name]} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set changed [expr {[dict size $touched] - $moved}]

# Route again the nets of any violation that the source's last router report lists
# In r18 and r22 the routing stage's own rounds left two met1 shorts, which a router in a fresh
# session cleared once both nets' wires were removed.
set drc_prefix [dict get {5_route 5_2_route_drc 5_3_eco 5_3_eco_drc} $eco_source]
set drc_reports [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} \
  [glob -nocomplain $flow_out/reports/${drc_prefix}*.rpt]]
if {[llength $drc_reports]} {
  set report [open [lindex $drc_reports end]]
  set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $report]]]
  close $report
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
  puts "ECO: [llength $names] nets from [file tail [lindex $drc_reports end]]"
}
dict for {name net} [remove_reset_wires $block] {
  dict set touched $name $net
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again, $changed of them with changed pins on unchanged cells"
# Route the touched nets within the boxes of their pins
# The global router of a fresh session counts the kept wires as blockages (met1 capacity 461,605
# against 792,397 in the routing stage), and its congestion iterations then sent nets round them:
# in r27 23 of the nets it routed went over 400 um beyond their pins, one across 960 x 800 um for
# pins within 130 x 210 um. Without congestion iterations each net keeps the pattern routes of its own
# box, chosen by congestion, and the detailed router, which sees the real tracks, resolves the rest.
global_route -end_incremental -congestion_iterations 0 -allow_congestion \
  -congestion_report_file $flow_out/reports/${eco_name}_congestion.rpt

# Route each touched net whose pins all lie in old guides in those guides again
# The global router of this session sees the kept wires as blockages, and even without congestion
# iterations it sent nets whose pins had not moved far round: in run r37 the functional round routed a
# three-pin net of 5 x 83 um in guides 317 um wide (34 to 169 fF), and the shift round the worst setup
# path's fanout-10 net of 39 x 131 um in guides 317 x 248 um (69 to 260 fF). A net's old guides are
# its own from before the edits, or those of the one net that its pins were on then, which gives a
# buffer's new net the guides of the net it split. They hold the tracks of the wires that were
# removed, so the detailed router finds them free again. Nets with a pin outside them keep the guides
# of the global route.
# A pin that a resized or legalized cell moved off its net's old guides, by at most four gcells, is
# joined to the nearest old guide by a patch: one gcell wide, across then up, on every routing layer.
# In trial r46 the nets left on new global routes included the lanes' accumulator outputs, one of which
# grew from 358 to 1,831 um.
# The gcell is the side of the smallest square guide from before the edits; the guides start on a grid
# of that pitch from the origin (those at the die's north and east edges end short of it), and without
# one the patches are left out.
set gcell 0
foreach {name guides} $guides_before {
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1
    if {$x1 - $x0 == $y1 - $y0 && ($gcell == 0 || $x1 - $x0 < $gcell)} {
      set gcell [expr {$x1 - $x0}]
    }
  }
  if {$gcell > 0 && [incr gcell_nets] > 100} break
}
set aligned [expr {$gcell > 0}]
foreach {name guides} $guides_before {
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1
    if {$aligned && ($x0 % $gcell || $y0 % $gcell)} {
      set aligned 0
    }
  }
}
set patch_reach [expr {$aligned ? 4 * $gcell : 0}]
puts "ECO guides: gcell [expr {$gcell / double([$block getDefUnits])}] um, patches [expr {$aligned ? "up to four gcells" : "left out, guides off the grid"}]"
set routing_layers [lmap name {li1 met1 met2 met3 met4} {[[ord::get_db] getTech] findLayer $name}]
proc guide_patch {box target} {
  global gcell routing_layers
  # gcell indices of the pin's centre and of the nearest point of the target guide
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
foreach net [dict values $touched] {
  set name [$net getName]
  set sources [expr {[dict exists $guides_before $name] ? [list $name] : {}}]
  foreach iterm [$net getITerms] {
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $net_of_pin $key]} {
      lappend sources [dict get $net_of_pin $key]
    }
  }
  # Guides of two old nets need not touch, so a net whose pins came from several keeps its new ones.
  set sources [lsort -unique $sources]
  set old [expr {[llength $sources] == 1 ? [dict get $guides_before [lindex $sources 0]] : {}}]
  set covered [expr {[llength $old] > 0}]
  set patches {}
  set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  foreach box $boxes {
    if {!$covered} break
    set nearest inf
    foreach guide $old {
      lassign $guide layer via_layer x0 y0 x1 y1
      set distance [expr {max($x0 - [$box xMax], [$box xMin] - $x1, 0) + max($y0 - [$box yMax], [$box yMin] - $y1, 0)}]
      if {$distance < $nearest} {
        set nearest $distance
        set target [list $x0 $y0 $x1 $y1]
      }
      if {$distance == 0} break
    }
    if {$nearest > 0 && $nearest <= $patch_reach} {
      lappend patches [guide_patch $box $target]
    } elseif {$nearest > 0} {
      set covered 0
    }
  }
  if {!$covered} {
    lappend kept $net
    continue
  }
  if {[llength $patches]} {
    incr patched
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide [concat $old {*}$patches] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    set new [odb::dbGuide_create $net $layer $via_layer $rect $congested]
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $to_term
  }
  incr restored
}
puts "ECO guides: $restored nets routed in their old guides ($patched of them with a pin joined to them\
  by a patch), [llength $kept] in new global routes"
puts "ECO guide reach: [guide_reach $kept]"

# Route the touched nets
# The antennas that the new wires break are repaired in a session of its own (flow/eco_antenna.tcl).
# Repaired in this session in r29, with the incremental global route open, the repair put 197 diodes
# on 50 nets and the router then started from 4,986 violations and stalled at 110 to 121 after 42
# iterations; in a fresh session on the same route the same repair put the same 197 diodes, and the
# router started from 1,230 and reached 0 in 16 min (r32).
puts "after repair, before routing (estimate): [slack_summary]"
detailed_route -output_drc $flow_out/reports/${eco_name}_route_drc.rpt -verbose 1
report_length_growth [dict filter $length_before script {name length} {dict exists $touched $name}] "ECO wire length"
set out [open $flow_out/${eco_name}_reach.txt w]
puts $out $reach_before
close $out
write_db $flow_out/${eco_name}_route.odb
