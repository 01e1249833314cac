# Global placement

source flow/libraries.tcl
read_db $flow_out/2_2_pdn.odb
source flow/parasitics.tcl
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Route signals and clocks on met1 to met4, met5 carries supply only
set_routing_layers -signal met1-met4 -clock met3-met4

# Block the channels between neighbouring SRAMs of a row for global placement
# Logic placed there crowds the mouths of the channels, which global routing then overflows. The
# blockages are soft, so repair and legalization may still use the space.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set channels 0
foreach left $macros {
  foreach right $macros {
    set gap [expr {[$right xMin] - [$left xMax]}]
    set y_low [expr {max([$left yMin], [$right yMin])}]
    set y_high [expr {min([$left yMax], [$right yMax])}]
    if {$gap > 0 && $gap < 200 * $dbu && $y_high > $y_low} {
      set blockage [odb::dbBlockage_create $block [$left xMax] $y_low [$right xMin] $y_high]
      $blockage setSoft
      incr channels
    }
  }
}
puts "soft blockages over $channels SRAM channels"

# Put the SRAM read-data capture registers beside their pins
source flow/capture_placement.tcl

# Place globally
# Placement is not timing driven: its repair of 137,000 unbuffered nets had not finished after 18 minutes,
# where repair_design after placement takes four.
# The cells fill only a fifth of the space between the macros. At a target density of 0.5 they packed into
# a block at the centre whose nets global routing stretched to three times their placed length, so the
# target is 0.35.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -density 0.35 -pad_left 0 -pad_right 0

# Release the capture registers for legalization
foreach register $capture_registers {
  $register setPlacementStatus PLACED
}
write_db $flow_out/3_1_global_place.odb
