# Antenna repair after an ECO round's route, in a session of its own
# Reads the round's routed database, repairs the antennas that its new wires broke, routes the diodes
# and checks the result: no router violation, no unrouted net and no detour (flow/wire_reach.tcl,
# against the reach that the round recorded before its edits).

source flow/libraries.tcl
source flow/wire_reach.tcl
source flow/reset_wires.tcl
source flow/antenna_buffers.tcl
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 8}]
set eco_name $::env(ECO_NAME)
read_db $flow_out/${eco_name}_route.odb
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set in [open $flow_out/${eco_name}_reach.txt]
set reach_before [read $in]
close $in

# On routed wires antenna repair takes one iteration with the routing stage's margin of 10. Five
# iterations at a margin of 30 put 535 diodes on 36 nets over the ratio in run r24, and the router
# then worked for over an hour around them.
# Nets still over the ratio after a repair and its route get more rounds: in run r37 both ECO rounds
# left nets over the ratio after one (5 and 2 nets, at SRAM input pins whose long met3 and met4 wires
# needed more diode area than their diodes gave). The repair passes over nets that have diodes
# (GRT-0243), and removing a diode from under its wire broke the net for the router (DRT-0206, trial
# r46), so the second round removes the diodes of each net still over the ratio together with the
# net's wire and routes the net again in its guides, and the third repairs it on that wire.
# The fourth round puts a buffer beside each SRAM input pin still over the ratio (flow/antenna_buffers.tcl)
# and routes the nets it splits from new global routes, and the fifth repairs what is left with diodes.
set antennas [check_antennas]
puts "after the ECO route: $antennas nets over the antenna ratio"
set violations 0
foreach round {1 2 3 4 5} {
  if {$round > 1 && ($antennas == 0 || $violations > 0)} break
  if {$round == 4} {
    set pins [macro_antenna_pins $flow_out/reports/${eco_name}_antennas.rpt]
    if {[llength $pins] == 0} break
    global_route -start_incremental
    set nets [buffer_macro_pins $block $pins antenna_buffer_$eco_name]
    global_route -end_incremental -congestion_iterations 0 -allow_congestion
    puts "antenna round 4: [llength $pins] SRAM pins buffered, [llength $nets] nets to route again"
  } elseif {$round == 2} {
    set report [open $flow_out/reports/${eco_name}_antennas.rpt]
    set names [lsort -unique [lmap {match name} [regexp -all -line -inline {^Net: (\S+)} [read $report]] {set name}]]
    close $report
    set removed 0
    set cleared 0
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
          odb::dbInst_destroy $inst
          incr removed
        }
      }
    }
    puts "antenna round 2: $removed diodes removed and $cleared nets to route again"
  } elseif {$antennas > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10 -allow_congestion
  }
  remove_reset_wires $block
  detailed_route -output_drc $flow_out/reports/${eco_name}_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $flow_out/reports/${eco_name}_antennas.rpt]
  puts "antenna round $round: $violations routing violations, $antennas nets over the antenna ratio"
}
# Close the gaps that removed diodes leave in the diode names
# The repair appears to number each new diode ANTENNA_ from the count of diodes in the design: on
# trial r48's functional result, with 113 names missing below the highest, the shift round's repair
# crashed in setDiodeLoc (SIGSEGV), and with the names closed up the same repair ran. The names are
# closed after the last route of this session, since the router keeps the instances by name and
# stopped on a renamed diode (DRT-0297, r49).
set numbered {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
    lappend numbered [list $number $inst]
  }
}
set next 1
set renamed 0
foreach entry [lsort -integer -index 0 $numbered] {
  lassign $entry number inst
  if {$number != $next} {
    if {![$inst rename ANTENNA_$next]} {
      error "diode [$inst getName] cannot take the name ANTENNA_$next"
    }
    incr renamed
  }
  incr next
}
puts "diode names: $renamed diodes renamed to close the gaps"
global_connect

# Count the nets of two or more pins without a wire
set unrouted [lmap net [$block getNets] {
  expr {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
    ? [$net getName] : [continue]}
}]
set detours [check_wire_reach $reach_before [wire_reach] "ECO wire reach"]

puts "after ECO: $violations routing violations, $antennas nets with antenna violations"
if {$violations > 0 || [llength $unrouted] > 0 || $detours > 0} {
  puts "ECO FAIL: detailed routing ends with $violations violations, [llength $unrouted] unrouted nets\
    ([lrange $unrouted 0 4]) and $detours detours"
  write_db $flow_out/${eco_name}_failed.odb
  exit 1
}
write_db $flow_out/$eco_name.odb
