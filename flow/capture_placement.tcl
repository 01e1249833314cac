# Read-data capture registers beside their SRAM pins

# Place each capture register at its pin before global placement
# A macro's read data can drive only 0.028 pF, so a capture register must sit within about 100 um of
# its pin. The read pins of port 1 face the die edge or a capture gap, and left to itself the placer
# pulled their registers across the macro towards the logic they feed (about 420 um for the band
# SRAMs), so the read data and the clock crossed the macro and global routing overflowed at its edges.
# Exclusive regions did not converge in global placement, so each register is put in the rows along
# its port's pins, one row clear of the macro, and locked there until global placement has ended.
# Detailed placement then legalizes it. Stops on a read-data net whose loads are not all capture
# registers. Sourced with block and dbu set.
set row_height 2720
set site_width 460
set core [ord::get_db_core]
set capture_registers {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  set macro_mid_y [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  foreach port {0 1} {
    set items {}
    foreach iterm [$inst getITerms] {
      if {![string match "dout${port}\\\[*\\\]" [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin_box [$iterm getBBox]
      foreach load [$net getITerms] {
        if {$load eq $iterm} continue
        set register [$load getInst]
        if {[[$load getMTerm] getName] ne "D" || ![string match "sky130_fd_sc_hd__*df*" [[$register getMaster] getName]]} {
          error "[$inst getName]/dout$port net [$net getName] drives [$register getName]/[[$load getMTerm] getName], not a capture register"
        }
        lappend items [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMin] $register]
      }
    }
    if {[llength $items] == 0} continue

    # Fill rows outward from the macro edge, each register at its pin's x where the row is free
    # Each register gets the strongest flop of its kind, because its output runs round the macro to
    # the logic it feeds and the placement estimate sees only the straight line across it.
    set above [expr {[lindex $items 0 1] > $macro_mid_y}]
    set row_ends {}
    foreach item [lsort -integer -index 0 $items] {
      lassign $item pin_x pin_y register
      set strong_master [[ord::get_db] findMaster [regsub {_[0-9]+$} [[$register getMaster] getName] _4]]
      if {$strong_master eq "NULL"} {
        error "no drive-4 flop for [$register getName]"
      }
      set width [$strong_master getWidth]
      set x [expr {[$core xMin] + round(double($pin_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
      set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
      set row 0
      while {$row < [llength $row_ends] && [lindex $row_ends $row] > $x} {
        incr row
      }
      if {$row == [llength $row_ends]} {
        lappend row_ends 0
      }
      lset row_ends $row [expr {$x + $width + $site_width}]
      if {$above} {
        set y [expr {[$macro_box yMax] + $row_height * (1 + $row)}]
        set y [expr {[$core yMin] + int(ceil(double($y - [$core yMin]) / $row_height)) * $row_height}]
      } else {
        set y [expr {[$macro_box yMin] - $row_height * (2 + $row)}]
        set y [expr {[$core yMin] + int(floor(double($y - [$core yMin]) / $row_height)) * $row_height}]
      }
      $register setLocation $x $y
      $register swapMaster $strong_master
      $register setPlacementStatus LOCKED
      lappend capture_registers $register
    }
    puts [format "%s port %d: %d capture registers in %d rows %s the macro" [$inst getName] $port \
      [llength $items] [llength $row_ends] [expr {$above ? "above" : "below"}]]
  }
}
puts "capture registers placed: [llength $capture_registers]"
