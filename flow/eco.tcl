# Timing ECO on the routed database

source flow/libraries.tcl
set_thread_count 8
set mode $::env(ECO_MODE)
set eco_source $::env(ECO_SOURCE)
set eco_name $::env(ECO_NAME)
read_db $flow_out/$eco_source.odb
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Extract the routed layout at both corners
# The slow corner takes the kit's maximum rules and the fast corner its minimum rules, as in the final stage.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rule spef_corner} {slow max ss_100C_1v60 fast min ff_n40C_1v95} {
  extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$rule.calibre
  write_spef $flow_out/${eco_source}_$spef_corner.spef
  read_spef -corner $corner $flow_out/${eco_source}_$spef_corner.spef
}
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc slack_summary {} {
  format "setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}]
}
puts "before ECO: [slack_summary]"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Record every cell's master and place
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, setup and hold on the extracted parasitics
# The repairs run outside incremental routing, which would reroute every repaired net at once. In shift
# mode one test clock drives every domain, so paths into the synchronizers, from the reset pins and to
# the bus outputs get hold checks against the core_clk tree, which is about 2 ns later than the
# others. That round repairs hold alone.
if {$mode eq "func"} {
  repair_design
  repair_timing -setup -repair_tns 100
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
global_route -start_incremental
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Destroy the wires of every net on a new, resized or moved cell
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
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $flow_out/reports/${eco_name}_congestion.rpt

# Route the touched nets, then repair any antenna that the new wires broke
detailed_route \
  -output_drc $flow_out/reports/${eco_name}_drc.rpt -verbose 1
if {[check_antennas]} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
  detailed_route \
    -output_drc $flow_out/reports/${eco_name}_drc.rpt -verbose 1
}
check_antennas -report_file $flow_out/reports/${eco_name}_antennas.rpt
global_connect

puts "after ECO: [slack_summary]"
write_db $flow_out/$eco_name.odb
