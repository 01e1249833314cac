# Global routing, antenna repair and detailed routing

source flow/libraries.tcl
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
read_db $flow_out/4_cts.odb
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
# Keep the delay cells out of the slew and setup repairs
# In run r49 this stage's repairs sized seven buffers into clkdlybuf4s15_2, one of them on the worst
# setup path at sign-off (u_substitution's round_lane fanout, 0.84 ns at fanout 10). Hold repair, in
# the clock tree and ECO stages, still uses them.
set_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Route signals on met1 to met4 and clocks on met3 and met4, met5 carries supply only
set_routing_layers -signal met1-met4 -clock met3-met4

# Reserve routing resources
# Lower layers lose more, because pin access and the rails crowd them. A reserve of 0.45, 0.35, 0.15
# and 0.15 left 14,000 gcells over capacity around the lanes and in the edge strips of the SRAM rows
# after three passes, and this one 518 after ten.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Route globally
# The band SRAMs' read ports face the south edge, and their data and clock go round the macros to the
# engine, so global routing ends with gcells over capacity at the SRAM edges and over the band row.
# Ten passes left fewer of them than thirty. Routing is allowed to end congested, and the gcells over
# capacity are counted by whether they touch an SRAM.
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $flow_out/reports/5_1_congestion.rpt
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set at_macros 0
set elsewhere 0
set report [open $flow_out/reports/5_1_congestion.rpt]
foreach line [split [read $report] \n] {
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
  set touches 0
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    if {$x1 >= $mx0 && $x0 <= $mx1 && $y1 >= $my0 && $y0 <= $my1} {
      set touches 1
      break
    }
  }
  incr [expr {$touches ? "at_macros" : "elsewhere"}]
}
close $report
puts "global route: $at_macros gcells over capacity at the SRAMs, $elsewhere elsewhere"

# Report slack on global-route parasitics
proc report_slack {stage} {
  global flow_out
  estimate_parasitics -global_routing
  set summary [format "setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns, cell area %.0f um2" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[rsz::design_area] * 1e12}]]
  puts "$stage: $summary"
  set out [open $flow_out/reports/${stage}_summary.txt w]
  puts $out $summary
  close $out
}
report_slack 5_1_global_route

# Repair slew and setup on global-route parasitics
# The repairs run outside incremental routing, which would reroute every repaired net at once, and
# incremental routing then follows the legalized cells: opened ahead of the repairs, it stopped on
# congestion (GRT-0232, trial r57). Hold waits for the ECO stage. Incremental
# routing and antenna repair may end congested: otherwise they search, for over ten minutes, for nets
# to move out of the SRAM pin gcells, whose overflow no reroute clears.
# Slew and capacitance are repaired with margins of 20%, since routed wires come out longer than
# their global routes: in run r49, 195 input pins that no tie drove ended over the slew limit at
# sign-off, the median 17% over it.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
report_slack 5_1_repair_design
repair_timing -setup -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $flow_out/reports/5_1_congestion_repaired.rpt
report_slack 5_1_repair_timing

# Repair the antennas, then slew, capacitance and setup again
# In run r49 the 7,125 diodes of the antenna repair took setup from -0.109 ns to -0.623 ns on the
# global routes, and nothing repaired them before the ECO. Directly after the antenna repair the
# resizer stops on EST-0104 (inconsistent parasitics state, trial r57 and whole run r58), even after a
# global-route estimate; a placement estimate followed by the global-route estimate clears it, and the repairs after the diodes took setup from -0.698 ns to
# -0.046 ns on r58's clock-tree database (trial r60). The setup repair keeps a margin of 0.2 ns for
# detailed routing.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
report_slack 5_1_antennas
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
report_slack 5_1_antennas_repair_design
repair_timing -setup -setup_margin 0.2 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose
global_connect
report_slack 5_1_antennas_repair_timing
write_db $flow_out/5_1_global_route.odb

if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
  exit
}

# Route in detail on the layers set above
detailed_route \
  -output_drc $flow_out/reports/5_2_route_drc.rpt -droute_end_iter 30 -save_guide_updates -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"
write_db $flow_out/5_2_route.odb

# Antennas left after detailed routing
# Ratios from the routed wires differ from the global route's (166 nets over in r18). The ECO repairs
# them together with timing, so that one route serves both: four rounds here took 2 h 59 min in r22,
# and the ECO's one route 41 min in r25.
set drc_report $flow_out/reports/5_2_route_drc.rpt

# Route again the nets of any violation left
# In r18 and r22 two met1 shorts outlived four antenna rounds and two rounds like these. The ECO, in a
# session of its own, routes again the nets of any violation still left.
set clear_round 0
while {$violations > 0 && $clear_round < 2} {
  incr clear_round
  set report [open $drc_report]
  set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $report]]]
  close $report
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "clearing round $clear_round: wires of [llength $names] nets removed"
  set drc_report $flow_out/reports/5_2_route_drc_clear_$clear_round.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 30 -verbose 1
  set violations [detailed_route_num_drvs]
}
puts "after detailed routing: [check_antennas -report_file $flow_out/reports/5_2_antennas.rpt] antenna nets, $violations router violations"
write_db $flow_out/5_route.odb
