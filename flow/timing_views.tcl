# Hand-off timing reports

set flow_out $::env(FLOW_OUT)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set database $flow_out/6_final.odb
set parasitics [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : "$flow_out/6_final_$corner.spef"}]
set sdc [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "constraints/$mode.sdc"}]
set out_dir $flow_out/views/timing/${mode}_$corner
if {[info exists ::env(REPORT_SDC)]} {
  set out_dir $flow_out/views/timing/[file rootname [file tail $sdc]]
}
puts "timing reports: $database, $parasitics, $sdc, mode $mode, corner $corner"

# Stop on a missing input
foreach file [list $database $parasitics $sdc $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib] {
  if {![file exists $file]} {
    puts "TIMING REPORT FAIL: no $file"
    exit 1
  }
}
file delete -force $out_dir
file mkdir $out_dir

# Read one corner
# The SRAMs have a typical view only, which serves every corner with the SDC's 10% derate.
set_thread_count 4
define_corners $corner
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $flow_out/views/${sram}_TT_1p8V_25C.lib
}
read_db $database
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
read_spef $parasitics

# Enable recovery and removal checks
set sta_recovery_removal_checks_enabled 1
if {![sta::recovery_removal_checks_enabled]} {
  puts "TIMING REPORT FAIL: recovery and removal checks are off"
  exit 1
}
sta::worst_slack_cmd max

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL  $text"
}

# Write a path report and check that it holds a path
proc path_report {name args} {
  set file $::out_dir/$name.rpt
  set report [open $file w]
  puts $report "$name, $::mode mode, $::corner, [file tail $::database] with [file tail $::parasitics]\n"
  close $report
  report_checks {*}$args -digits 3 >> $file
  set report [open $file]
  set text [read $report]
  close $report
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    fail "$name: no path in $file"
  }
  puts "wrote $file"
}

# Report setup and hold
path_report setup -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout}
path_report hold -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout}

# Report recovery and removal, worst paths
path_report recovery -path_delay max -path_group asynchronous -group_path_count 10 -endpoint_path_count 1
path_report removal -path_delay min -path_group asynchronous -group_path_count 10 -endpoint_path_count 1

# Check every asynchronous reset pin
# In functional mode the two flops of each reset synchronizer take their reset straight from the port,
# so their release has no clock check and is resolved by the synchronizer. They are listed as such. Any
# other reset pin without a recovery and a removal check fails the report.
set domains {}
set checked [dict create]
set unchecked {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set count 0
  set worst {recovery {1e9 ""} removal {1e9 ""}}
  set failing {recovery 0 removal 0}
  foreach pin [all_registers -clock $clock -async_pins] {
    set name [get_full_name $pin]
    if {[dict exists $checked $name]} continue
    set recovery [get_property $pin slack_max]
    set removal [get_property $pin slack_min]
    if {abs($recovery) > 1e6 || abs($removal) > 1e6} {
      lappend unchecked $pin
      continue
    }
    dict set checked $name 1
    incr count
    foreach {check slack} [list recovery $recovery removal $removal] {
      if {$slack < [lindex [dict get $worst $check] 0]} {
        dict set worst $check [list $slack $name]
      }
      if {$slack < 0} {
        dict incr failing $check
      }
    }
  }
  lappend domains [list $clock_name $count $worst $failing]
}

set report [open $out_dir/reset_pins.rpt w]
puts $report "asynchronous reset pins, $mode mode, $corner: worst recovery (max) and removal (min) slack in ns\n"
puts $report [format "%-10s %6s %9s %8s %9s %8s" clock pins recovery violated removal violated]
foreach domain $domains {
  lassign $domain clock_name count worst failing
  if {!$count} continue
  puts $report [format "%-10s %6d %9.3f %8d %9.3f %8d" $clock_name $count \
    [lindex [dict get $worst recovery] 0] [dict get $failing recovery] \
    [lindex [dict get $worst removal] 0] [dict get $failing removal]]
  puts $report "           worst recovery at [lindex [dict get $worst recovery] 1]"
  puts $report "           worst removal at [lindex [dict get $worst removal] 1]"
}
set released 0
set missing 0
puts $report ""
foreach item [lsort -unique -index 0 [lmap pin $unchecked {list [get_full_name $pin] $pin}]] {
  lassign $item name pin
  if {[dict exists $checked $name]} continue
  set sources [lmap item [get_fanin -to $pin -startpoints_only] {get_full_name $item}]
  set from_reset_port [llength $sources]
  foreach source $sources {
    if {$source ni {core_rst_n rx_rst_n hresetn}} {
      set from_reset_port 0
    }
  }
  if {$from_reset_port} {
    puts $report "reset synchronizer, released from [join $sources {, }] without a clock check: $name"
    incr released
  } else {
    puts $report "NO CHECK  $name"
    incr missing
  }
}
set pin_total [llength [all_registers -async_pins]]
puts $report [format "\n%d reset pins: %d with recovery and removal checks, %d in reset synchronizers, %d with no check" \
  $pin_total [dict size $checked] $released $missing]
close $report
if {!$pin_total} {
  fail "no asynchronous reset pins found"
}
if {$missing} {
  fail "$missing asynchronous reset pins have no recovery or removal check"
}
if {[dict size $checked] + $released != $pin_total} {
  fail "reset pins counted [expr {[dict size $checked] + $released}] of $pin_total"
}
puts "wrote $out_dir/reset_pins.rpt"

# Read one port path
# The result is {constraint value slack} from the worst path, or {} when the port has no timed path.
proc port_path {port direction side} {
  set file $::out_dir/port_path.tmp
  if {$direction eq "input"} {
    report_checks -from $port -path_delay $side -digits 3 > $file
  } else {
    report_checks -to $port -path_delay $side -digits 3 > $file
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  if {[string match "*No paths found*" $text]} {
    return {}
  }
  if {![regexp {\n\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    fail "[get_full_name $port]: unparsed $side path report"
    return {}
  }
  if {[regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*(input|output) external delay} $text -> value kind]} {
    if {[regexp {\((?:input|output) port clocked by (\S+)\)} $text -> clock]} {
      return [list "$kind delay, $clock" [expr {abs($value)}] $slack]
    }
  }
  if {[regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+max_delay} $text -> value]} {
    return [list "max delay" $value $slack]
  }
  fail "[get_full_name $port]: $side path with no external delay or max delay"
  return {}
}

# Print a slack or a dash
proc figure {value} {
  if {$value eq "-"} {
    return -
  }
  return [format %.3f $value]
}

# Report each port against its budget
# The limit is the largest outside delay that the block still meets, the budget plus the setup slack.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set rows {}
set buses [dict create]
set timed 0
set untimed {}
foreach direction {input output} {
  set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
  foreach port [lsort -dictionary [lmap item $ports {get_full_name $item}]] {
    if {$port in $clock_ports} continue
    set object [get_ports $port]
    set late [port_path $object $direction max]
    set early [port_path $object $direction min]
    if {![llength $late] && ![llength $early]} {
      lappend untimed $port
      continue
    }
    incr timed
    lassign $late constraint budget setup
    if {![llength $late]} {
      lassign $early constraint budget
      set setup "-"
    }
    set hold [expr {[llength $early] ? [lindex $early 2] : "-"}]
    set limit [expr {$setup eq "-" ? "-" : $budget + $setup}]
    lappend rows [format "%-14s %-3s %-22s %7.3f %8s %8s %8s" $port [string range $direction 0 2] $constraint $budget \
      [figure $setup] [figure $hold] [figure $limit]]
    # Group bits by bus, constraint and budget
    # The scan buses mix clocks (scan_in[6] on hclk, scan_in[7] on rx_clk), so one row a bus gave
    # every bit the first bit's constraint and budget.
    set bus [list [regsub {\[[0-9]+\]$} $port ""] $constraint $budget]
    if {![dict exists $buses $bus]} {
      dict set buses $bus [list 0 [string range $direction 0 2] $constraint $budget 1e9 1e9]
    }
    lassign [dict get $buses $bus] bits short_direction bus_constraint bus_budget worst_setup worst_hold
    incr bits
    if {$setup ne "-" && $setup < $worst_setup} {
      set worst_setup $setup
    }
    if {$hold ne "-" && $hold < $worst_hold} {
      set worst_hold $hold
    }
    dict set buses $bus [list $bits $short_direction $bus_constraint $bus_budget $worst_setup $worst_hold]
  }
}

set report [open $out_dir/ports.rpt w]
puts $report "port budgets, $mode mode, $corner: budget, setup and hold slack and limit in ns"
puts $report "Budgets count from the mean clock arrival at the port registers. The limit is the largest outside"
puts $report "delay that the block still meets at this corner, the budget plus the setup slack.\n"
puts $report [format "%-14s %4s %-3s %-22s %7s %8s %8s %8s" port bits dir constraint budget setup hold limit]
dict for {bus figures} $buses {
  lassign $figures bits short_direction constraint budget worst_setup worst_hold
  set setup [expr {$worst_setup > 1e8 ? "-" : $worst_setup}]
  set hold [expr {$worst_hold > 1e8 ? "-" : $worst_hold}]
  set limit [expr {$setup eq "-" ? "-" : $budget + $setup}]
  puts $report [format "%-14s %4d %-3s %-22s %7.3f %8s %8s %8s" [lindex $bus 0] $bits $short_direction $constraint $budget \
    [figure $setup] [figure $hold] [figure $limit]]
}
puts $report "\nevery bit\n"
puts $report [format "%-14s %-3s %-22s %7s %8s %8s %8s" port dir constraint budget setup hold limit]
foreach row $rows {
  puts $report $row
}
puts $report "\n$timed ports timed, clock ports [join $clock_ports {, }] left out"
puts $report "[llength $untimed] ports with no timed path: [join $untimed {, }]"
close $report
if {!$timed} {
  fail "no port has a timed path"
}
puts "wrote $out_dir/ports.rpt"

# Summarize
set summary $out_dir/summary.rpt
set report [open $summary w]
puts $report "timing summary, $mode mode, $corner, [file tail $database] with [file tail $parasitics]"
puts $report "SRAM paths use the macros' typical Liberty view with a 10% derate and are estimates.\n"
puts $report [format "setup worst slack %.3f ns, total negative slack %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold worst slack %.3f ns, total negative slack %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $report "\nworst slack by path group, setup"
close $report
report_checks -path_delay max -format slack_only -digits 3 >> $summary
set report [open $summary a]
puts $report "\nworst slack by path group, hold"
close $report
report_checks -path_delay min -format slack_only -digits 3 >> $summary
set report [open $summary a]
puts $report "\nrecovery and removal"
set reset_report [open $out_dir/reset_pins.rpt]
puts $report [read $reset_report]
close $reset_report
puts $report "ports: $timed timed, [llength $untimed] with no timed path"

# Give the mean clock arrival at the registers, the origin of every port budget
puts $report "\nmean register clock arrival"
foreach clock [all_clocks] {
  puts $report [format "%-10s %7.3f ns" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
if {[llength $failures]} {
  puts $report "\nincomplete:"
  foreach text $failures {
    puts $report "  $text"
  }
}
close $report
puts "wrote $summary"

if {[llength $failures]} {
  puts "TIMING REPORT FAIL: [llength $failures] sections incomplete ($mode, $corner)"
  exit 1
}
puts "TIMING REPORT DONE ($mode, $corner)"
