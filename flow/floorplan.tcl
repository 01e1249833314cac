# Floorplan, scan flops, macros, pins and taps

source flow/libraries.tcl
read_verilog $flow_out/results/sky130hd/nagoya_jd/base/1_2_yosys.v
link_design nagoya_jd

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Replace flops by scan flops
# Synchronizer flops keep their plain cells and stay off the chains. An enable flop (edfxtp) becomes the
# enable scan flop (sedfxtp). Each scan input is tied to the flop's own output until the chains are
# stitched after global placement.
set synchronizers [dict create]
foreach name [split [string trim [read [open $flow_out/synchronizer_flops.txt]]] \n] {
  dict set synchronizers $name 1
}
set scan_enable [$block findNet scan_en]
set replaced 0
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [[$inst getMaster] getName] -> kind]} continue
  if {[dict exists $synchronizers [$inst getName]]} continue
  set scan_master [$db findMaster sky130_fd_sc_hd__s$kind]
  if {$scan_master eq "NULL"} {
    error "no scan flop for [$inst getName] ([[$inst getMaster] getName])"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  set output [[$scan_flop findITerm Q] getNet]
  if {$output ne "NULL"} {
    [$scan_flop findITerm SCD] connect $output
  }
  incr replaced
}
puts "scan flops: $replaced, synchronizer flops kept: [dict size $synchronizers]"

# Measure standard cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for 46.5% utilization
# The width keeps the plan's aspect unless the south row needs more: three band SRAMs, a 60 um channel
# and a gap of at least 120 um for the south pins. Width snaps to sites and height to rows. At 46% the
# cells of release 1.1 made a die of 6,045,705 um2 (run r65), over the specification's 6,010,000; 46.5%
# gives a core a little smaller than release 1.0's 2,328.1 x 2,535.0 um.
set utilization 0.465
set plan_aspect [expr {2.45 / 2.25}]
set band_width 683.1
set south_row_width [expr {3 * $band_width + 60 + 120}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {max(sqrt($core_area / $plan_aspect), $south_row_width)}]
set core_width [expr {ceil($core_width / 0.46) * 0.46}]
set core_height [expr {ceil($core_area / $core_width / 2.72) * 2.72}]
set margin_x 11.04
set margin_y 10.88
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
if {$die_height / $die_width > 1.5 || $die_width / $die_height > 1.5} {
  error "aspect ratio over 1.5: $die_width x $die_height um"
}
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl
puts [format "cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# Place the SRAMs
# Every top edge sits 0.8 um above a multiple of 6.9 um, where the SRAM pins meet the routing tracks.
proc grid_top {top direction} {
  set line [expr {$direction eq "down" ? floor(($top - 0.8) / 6.9) : ceil(($top - 0.8) / 6.9)}]
  return [expr {$line * 6.9 + 0.8}]
}

proc place_sram {name x top orientation} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "SRAM $name not found"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set bottom [expr {$top - [[$inst getMaster] getHeight] / double($dbu)}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($bottom * $dbu)}]
  $inst setPlacementStatus FIRM
  return $bottom
}

set core [ord::get_db_core]
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu)}]
set col_width 479.78
set edge_strip 50.0
set capture_gap 150.0

# Place the band SRAMs on the south edge, port 0 up towards the Cholesky engine
set south_top [grid_top [expr {$edge_strip + 416.54}] down]
place_sram u_engine/u_band0/u_macro $west $south_top MX
place_sram u_engine/u_band1/u_macro [expr {$west + $band_width + 60}] $south_top MX
place_sram u_engine/u_band2/u_macro [expr {$east - $band_width}] $south_top MX

# Place the column SRAMs and u_sym on the north edge, u_sym at the east end by the output link
set north_top [grid_top [expr {$die_height - $edge_strip}] down]
set north_bottom [place_sram u_engine/u_col0/u_macro $west $north_top R0]
place_sram u_engine/u_col1/u_macro [expr {$west + $col_width + 60}] $north_top R0
set sym_bottom [place_sram u_engine/u_sym/u_macro [expr {$east - $band_width}] $north_top R0]

# Place the receive buffers on the west edge, port 0 facing each other across the writer's channel
set rx0_top [grid_top [expr {$south_top + $capture_gap + 416.54}] up]
set rx0_bottom [place_sram u_rx_buf0/u_macro $west $rx0_top MX]
set rx1_top [grid_top [expr {$north_bottom - $capture_gap}] down]
set rx1_bottom [place_sram u_rx_buf1/u_macro $west $rx1_top R0]
set channel [expr {$rx1_bottom - $rx0_top}]
if {$channel < 100} {
  error "receive channel only $channel um high"
}
puts [format "receive channel %.1f um, capture gaps %.1f and %.1f um" $channel \
  [expr {$rx0_bottom - $south_top}] [expr {$north_bottom - $rx1_top}]]

# Place pins by edge
proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set receive_pins [ports {rx_*}]
set ahb_pins [ports {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq}]
set east_pins [ports {core_clk est_* soft_*}]
set south_pins [ports {core_rst_n test_mode scan_en scan_in* scan_out*}]
set col1_right [expr {$west + 2 * $col_width + 60}]
set sym_left [expr {$east - $band_width}]
set band1_right [expr {$west + 2 * $band_width + 60}]
set band2_left [expr {$east - $band_width}]
set_io_pin_constraint -pin_names $receive_pins -region left:[expr {$rx0_top + 10}]-[expr {$rx1_bottom - 10}]
set_io_pin_constraint -pin_names $ahb_pins -region top:[expr {$col1_right + 20}]-[expr {$sym_left - 20}]
set_io_pin_constraint -pin_names $east_pins -region right:[expr {$south_top + 40}]-[expr {$sym_bottom - 40}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$band1_right + 10}]-[expr {$band2_left - 10}]
place_pins -hor_layers met3 -ver_layers met2

# Insert well taps, rows cut 2 um around the macros
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 2 -halo_width_y 2

# Report the floorplan
set report [open $flow_out/reports/floorplan.txt w]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report "scan_flops $replaced"
close $report

write_db $flow_out/2_1_floorplan.odb
