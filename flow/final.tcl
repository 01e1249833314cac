# Fill, final database, GDS and hand-off views

set flow_out $::env(FLOW_OUT)
set source 5_6_eco_nets.odb
set name 6_final
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corners {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

# Write one corner's Liberty view
# Each view is written in a session with only its own corner loaded, and from a copy of the SDC without
# the port driver, because write_timing_model would count the driver into every arc.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  define_corners $corner
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $flow_out/views/${sram}_TT_1p8V_25C.lib
  }
  read_db $flow_out/$name.odb
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $flow_out/views/func_view.sdc
  read_spef $flow_out/${name}_$corner.spef
  write_timing_model -library_name nagoya_jd_$corner -cell_name nagoya_jd $flow_out/views/nagoya_jd_$corner.lib
  exit
}

source flow/libraries.tcl
set_thread_count 8
read_db $flow_out/$source

# Fill the rows
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

# Check placement and supplies
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Write the database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_db $flow_out/$name.odb
write_def $flow_out/$name.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $flow_out/$name.v
write_abstract_lef -bloat_occupied_layers $flow_out/views/nagoya_jd.lef

# Stream the GDS from the DEF
# The run-time layer properties give the top-level pins a drawing shape and map fill layers, and every
# LEF path in them is absolute, so that the DEF's folder does not matter.
set cell_gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
set sram_gds [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_*kbyte_1rw1r_32x*_8.gds]
exec klayout -zz -rd design=nagoya_jd -rd in_def=$flow_out/$name.def -rd tech=$flow_out/klayout.lyt \
  -rd gds_files=[join [concat $cell_gds $sram_gds] " "] -rd out=$flow_out/$name.gds \
  -r flow/stream_gds.py >@ stdout 2>@ stderr

# Extract parasitics for each corner
# The slow corner takes the kit's maximum rules, the typical corner its nominal rules and the fast
# corner its minimum rules.
foreach {corner rule} $corners {
  extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$rule.calibre
  write_spef $flow_out/${name}_$corner.spef
}
