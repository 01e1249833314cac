# SRAM input pins over the slew limit, after both ECO rounds

source flow/libraries.tcl
source flow/wire_reach.tcl
source flow/reset_wires.tcl
source flow/antenna_buffers.tcl
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 8}]
set pins_source $::env(PINS_SOURCE)
set spef_source $::env(PINS_SPEF)
set pins_name $::env(PINS_NAME)
read_db $flow_out/$pins_source.odb
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Time on the functional round's extraction
# Nets that the shift round changed keep placement estimates.
estimate_parasitics -placement
foreach {corner spef_corner} {slow ss_100C_1v60 fast ff_n40C_1v95} {
  read_spef -corner $corner $flow_out/${spef_source}_$spef_corner.spef
}

# Find SRAM inputs within 10% of the slew limit
# In run r65, u_band0's addr1[5] came out of both rounds at 1.21 ns at ss: its 1,458 um wire from a
# buf_16 carried 61 antenna diodes, which the pin's gate area of 0.06 um2 had called for, and the
# repairs, which judge a net on its Steiner tree, saw no violation to mend. A buffer beside the pin
# lets the diodes go, and a second one halfway along splits a wire longer than 500 um.
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set slew [get_property $pin slew_max]
    if {$slew > 0.9} {
      puts [format "%s: %.3f ns at the slow corner" [get_full_name $pin] $slew]
      lappend pins [list $net $iterm]
    }
  }
}
puts "SRAM pins within 10% of the slew limit: [llength $pins]"
set reach_before [wire_reach]

if {[llength $pins] > 0} {
  global_route -start_incremental

  # Buffer each pin and take the diodes off its old net
  set drivers {}
  foreach pair $pins {
    lassign $pair net iterm
    lappend drivers [$net getFirstOutput]
  }
  set nets [buffer_macro_pins $block $pins pin_buffer_$pins_name]
  set removed 0
  set repeaters {}
  foreach {net output} $nets driver $drivers {
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }

    # Split a long wire halfway
    set buffer_input [[[$output getFirstOutput] getInst] findITerm A]
    set from [$driver getBBox]
    set to [$buffer_input getBBox]
    set x [expr {([$from xMin] + [$to xMin]) / 2}]
    set y [expr {([$from yMin] + [$to yMin]) / 2}]
    if {abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin]) > 500 * $dbu} {
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] \
        [[$buffer_input getInst] getName]_repeater]
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      set half [odb::dbNet_create $block [[$buffer_input getInst] getName]_repeater_net]
      [$repeater findITerm A] connect $net
      [$repeater findITerm X] connect $half
      $buffer_input disconnect
      $buffer_input connect $half
      lappend repeaters $repeater
    }
  }
  puts "pin buffers: [llength $pins], diodes removed: $removed, repeaters: [llength $repeaters]"

  # Legalize the repeaters alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $repeaters $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_iterations 0 -allow_congestion

  # Route, then repair the antennas that the new wires break
  remove_reset_wires $block
  detailed_route -output_drc $flow_out/reports/${pins_name}_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $flow_out/reports/${pins_name}_antennas.rpt]
  puts "pin route: $violations routing violations, $antennas nets over the antenna ratio"
  if {$violations == 0 && $antennas > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10 -allow_congestion
    remove_reset_wires $block
    detailed_route -output_drc $flow_out/reports/${pins_name}_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $flow_out/reports/${pins_name}_antennas.rpt]
    puts "pin antenna round: $violations routing violations, $antennas nets over the antenna ratio"
  }
  global_connect
} else {
  set violations 0
  set antennas [check_antennas -report_file $flow_out/reports/${pins_name}_antennas.rpt]
}

# Count unrouted nets and detours
set unrouted [lmap net [$block getNets] {
  expr {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
    ? [$net getName] : [continue]}
}]
set detours [check_wire_reach $reach_before [wire_reach] "pin ECO wire reach"]
puts "after the pin ECO: $violations routing violations, $antennas nets with antenna violations"
if {$violations > 0 || [llength $unrouted] > 0 || $detours > 0} {
  puts "ECO FAIL: detailed routing ends with $violations violations, [llength $unrouted] unrouted nets\
    ([lrange $unrouted 0 4]) and $detours detours"
  write_db $flow_out/${pins_name}_failed.odb
  exit 1
}
write_db $flow_out/$pins_name.odb
