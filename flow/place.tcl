# Scan chains, repair and detailed placement

source flow/libraries.tcl
read_db $flow_out/3_1_global_place.odb
source flow/parasitics.tcl
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# Route signals and clocks on met1 to met4
set_routing_layers -signal met1-met4 -clock met3-met4

# Stitch the scan chains by placement
source flow/scan_chains.tcl

# Keep repair off the probe and low-power cells, as the platform does
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
# and keep the delay cells out of the slew and setup repairs, which are no hold repair (the routing
# stage's reason)
set_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}

# Buffer the ports, split high-fanout nets and repair slew, capacitance and fanout
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
source flow/fanout.tcl

# Give every tie output load a tie cell of its own beside it
# Synthesis leaves one conb_1 for many constant inputs: in run r49 one tie drove 79 pins over 5.6 mm
# of wire, the write masks of every SRAM among them (1.877 ns of slew at ss), and another 106 pins in
# the substitution unit; the two held 127 of the 322 input pins over the slew limit at sign-off.
set ties_before [llength [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__conb_1"]]
foreach port {LO HI} {
  repair_tie_fanout -separation 2 [get_lib_pins */sky130_fd_sc_hd__conb_1/$port]
}
set ties_after [llength [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__conb_1"]]
puts "ties: $ties_before tie cells before the split, $ties_after after"

estimate_parasitics -placement
repair_design

# SRAM inputs driven from over 1 mm away get a buffer beside the pin
# The run-time SRAM abstract gives each input a gate area of 0.06 um2, so even with diodes a met3 or
# met4 run of about 1 mm to the pin breaks the antenna ratio: in runs r37 and r49 u_band0's web0, driven
# by a buffer 1.34 mm away, stayed over after three rounds of diode repair. The buffer's own input takes
# the long wire.
set dbu [$block getDefUnits]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    # The clock pins wait for the clock tree
    if {[string match clk* [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far 0
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set other [$driver getBBox]
      if {abs(2 * $x - [$other xMin] - [$other xMax]) / 2 + abs(2 * $y - [$other yMin] - [$other yMax]) / 2 > 1000 * $dbu} {
        set far 1
      }
    }
    if {!$far} continue
    set name "sram_pin_[string map {/ _ [ _ ] _} "[$inst getName]_[[$iterm getMTerm] getName]"]"
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 \
      -load_pins [list [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_buffer -net_name ${name}_net
    incr sram_buffers
  }
}
puts "SRAM pin buffers: $sram_buffers inputs driven from over 1 mm"

# Repair setup
repair_timing -setup

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of the cells added since the power grid
global_connect

write_db $flow_out/3_2_place.odb
write_def $flow_out/3_2_place.def
