# Buffers at SRAM input pins that stay over the antenna ratio
# Sourced by the ECO antenna stage (flow/eco_antenna.tcl). The run-time LEF copies of the SRAMs give
# each input pin a gate area of 0.06 um2, so a long met4 wire that ends on such a pin breaks the side
# area ratio whatever diodes its net gets: in run r63, u_sym's din0[0] (a 400 um net from a clkbuf_16)
# kept a met4 side area ratio of 10,102 against 5,785 with 11 diodes, through three antenna rounds in
# each ECO round. A buffer beside the pin leaves the pin only a short wire, and the long wire then
# ends on the buffer's input, which has four times the gate area.

# Pins of SRAMs that an antenna report lists with a violated ratio, as a list of {net iterm}
proc macro_antenna_pins {report_file} {
  set block [ord::get_db_block]
  set in [open $report_file]
  set lines [split [read $in] "\n"]
  close $in
  set net_name ""
  set pin_name ""
  set pins [dict create]
  foreach line $lines {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      set pin_name ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin_name master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL" || ![$master isBlock]} {
        set pin_name ""
      }
    } elseif {$pin_name ne "" && [string match "*VIOLATED*" $line]} {
      dict set pins $pin_name $net_name
    }
  }
  set result {}
  dict for {pin_name net_name} $pins {
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "antenna report names pin $pin_name, whose instance is not in the design"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
      error "antenna report names pin $pin_name on net $net_name, which the design does not have"
    }
    lappend result [list [$iterm getNet] $iterm]
  }
  return $result
}

# Put a buf_4 beside each pin, outside the SRAM across its nearest edge, and move the pin to the
# buffer's output. Only the new buffers are legalized. Returns the nets to route again: each old net,
# whose wire is removed since it ends on the pin, and each new one.
proc buffer_macro_pins {block pins prefix} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set step [expr {5 * [$block getDefUnits]}]
  set added {}
  set nets {}
  set index 0
  foreach pair $pins {
    lassign $pair net iterm
    set box [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set edges [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    incr index
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${prefix}_${index}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $iterm disconnect
    $iterm connect $output
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend added $buffer
    lappend nets $net $output
    puts "buffer [$buffer getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], taken off [$net getName]"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach buffer $added {
    lassign [$buffer getLocation] x y
    puts [format "  %s placed at %.2f %.2f um" [$buffer getName] [expr {$x / double([$block getDefUnits])}] \
      [expr {$y / double([$block getDefUnits])}]]
  }
  return $nets
}
