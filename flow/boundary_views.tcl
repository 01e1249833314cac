# Hand-off netlists and boundary constraints

set flow_out $::env(FLOW_OUT)
set database $flow_out/6_final.odb
set views $flow_out/views
set view $::env(VIEW)
puts "boundary view $view: $database"

if {![file exists $database]} {
  puts "VIEW FAIL: no $database"
  exit 1
}

# Read the final database
set_thread_count 4
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $views/${sram}_TT_1p8V_25C.lib
}
read_db $database

# Write the netlists
# Fill cells hold no devices and are left out of both. Tap cells have supply pins only, so they stay in
# the netlist with supplies, where they tie the wells, and are left out of the other.
if {$view eq "netlist"} {
  write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $views/nagoya_jd.v
  write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_*} $views/nagoya_jd_pg.v
  puts "wrote $views/nagoya_jd.v and $views/nagoya_jd_pg.v"
  exit
}

# Write one mode's boundary constraints
# The clocks are left ideal, so every port delay resolves to its plain budget against the clock, with no
# register pin of the block as reference and no call into the sign-off's helper script.
set ::env(SIGNOFF_MODE) $view
read_sdc constraints/$view.sdc
set file $views/nagoya_jd_$view.sdc
write_sdc -no_timestamp -digits 3 $file.body
set body [open $file.body]
set text [read $body]
close $body
file delete $file.body
foreach word {get_pins get_cells get_nets reference_pin at_mean_arrival} {
  if {[string first $word $text] >= 0} {
    puts "VIEW FAIL: $file still holds $word"
    exit 1
  }
}
if {![regexp {create_clock} $text] || ![regexp {set_input_delay} $text] || ![regexp {set_output_delay} $text]} {
  puts "VIEW FAIL: $file lacks clocks or port delays"
  exit 1
}
set out [open $file w]
puts $out "# nagoya_jd boundary constraints, $view mode"
puts $out "# Written by flow/boundary_views.tcl from constraints/$view.sdc on the final database. Port delays"
puts $out "# count from the clock's mean arrival at the block's port registers, which the clocks' ideal edge"
puts $out "# stands for here."
puts $out $text
close $out
puts "wrote $file"
