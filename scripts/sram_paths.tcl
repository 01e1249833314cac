# Worst slack of the paths that start or end at an SRAM pin, on the final layout at one corner
#
# The SRAMs have a typical Liberty view only, so these paths are timed on that view with the SDC's 10%
# derate on the macros, and the integration notes give their slack as an estimate. Each corner gets a
# session of its own with its own extraction of the final database, as the clock report does.
# Prints one line for each direction and check, and fails when a direction has no path.

set flow_out $::env(FLOW_OUT)
set corner $::env(SRAM_CORNER)
set database $flow_out/6_final.odb
set parasitics $flow_out/6_final_$corner.spef
define_corners $corner
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $flow_out/views/${sram}_TT_1p8V_25C.lib
}
read_db $database
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {![file exists $parasitics]} {
  puts "SRAM PATHS FAIL: no parasitics $parasitics"
  exit 1
}
read_spef $parasitics
set srams [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
puts "SRAM paths: $database, $corner, [llength $srams] SRAMs, parasitics $parasitics"
set failures 0
foreach {direction option} {from -from to -to} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths $option $srams -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts "SRAM PATHS FAIL: no $check path $direction an SRAM"
      incr failures
      continue
    }
    set path [lindex $paths 0]
    puts [format "%-5s %-4s the SRAMs: %8.3f ns  %s -> %s" $check $direction [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
if {$failures} {
  exit 1
}
