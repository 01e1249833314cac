# Wire reach of a database against another's, in two sessions
# REACH_DB is read; with REACH_WRITE its reach is written to that file, with REACH_BEFORE it is
# compared with the reach in that file and the script fails on any detour (see flow/wire_reach.tcl).
source flow/wire_reach.tcl
read_db $::env(REACH_DB)
set reach [wire_reach]
if {[info exists ::env(REACH_WRITE)]} {
  set out [open $::env(REACH_WRITE) w]
  puts $out $reach
  close $out
  puts "wire reach of [dict size $reach] nets written to $::env(REACH_WRITE)"
  exit 0
}
set in [open $::env(REACH_BEFORE)]
set before [read $in]
close $in
if {[check_wire_reach $before $reach "$::env(REACH_DB) against $::env(REACH_BEFORE)"] > 0} {
  puts "WIRE REACH FAIL"
  exit 1
}
puts "WIRE REACH PASS"
