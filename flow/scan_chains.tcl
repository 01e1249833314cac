# Scan chain stitching

# Group the scan flops (sdf* and the enable scan flops sedf*) by clock domain
# Six chains shift on core_clk, one on hclk and one on rx_clk. Synchronizer flops have plain cells, so
# they are neither counted here nor able to end a chain.
set chain_counts {core_clk 6 hclk 1 rx_clk 1}
set scan_flops [dict create]
foreach clock [dict keys $chain_counts] {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp {^sky130_fd_sc_hd__s(e?)df} [[$inst getMaster] getName]]} {
      dict lappend scan_flops $clock $inst
    }
  }
}

# Order each domain's flops along 50 um bands, alternating direction
proc serpentine_key {inst} {
  lassign [$inst getLocation] x y
  set band [expr {int($y / 50000)}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}

# Remove a net that no longer reaches a load, with the buffers and ties that drove only it
proc remove_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    if {![llength $outputs]} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_unloaded $input
      }
    }
  }
}

set chain 0
set report [open $flow_out/reports/scan_chains.txt w]
foreach {clock count} $chain_counts {
  if {![dict exists $scan_flops $clock]} {
    error "no scan flops on $clock"
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lmap inst [dict get $scan_flops $clock] {list {*}[serpentine_key $inst] $inst}]]] {
    lappend ordered [lindex $item 2]
  }
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set flops [lrange $ordered [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]

    # Connect scan_in, each flop to the next, and the last flop to scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $net
    }
    foreach flop $flops {
      set pin [$flop findITerm SCD]
      $pin disconnect
      $pin connect $net
      set output [$flop findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
      }
      set net [$output getNet]
    }
    set tie [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie ne "NULL"} {
      remove_unloaded $tie
    }
    puts $report "chain $chain $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
    incr chain
  }
}
close $report
puts "scan chains: $chain"
