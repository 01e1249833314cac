# Floorplan and scan check

set flow_out $::env(FLOW_OUT)
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_out/3_2_place.odb"}]
set failures 0

proc check {ok text} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}]  $text"
  if {!$ok} {
    incr failures
  }
}

# Read the flow's settings
set settings [read [open flow/floorplan.tcl]]
append settings [read [open flow/place.tcl]] [read [open flow/global_place.tcl]] [read [open flow/scan_chains.tcl]]
# The setting may lie within half a point of 46%, the band that the measured figure below is held to.
set setting [expr {[regexp {set utilization (0\.[0-9]+)\M} $settings -> value] ? 100.0 * $value : -1.0}]
check [expr {abs($setting - 46.0) <= 0.5}] [format "flow sizes the core for %.1f%% utilization (46%% within half a point)" $setting]
check [regexp {set_routing_layers -signal met1-met4 -clock met3-met4} $settings] "flow routes signals and clocks on met1 to met4"
check [regexp {set chain_counts \{core_clk 6 hclk 1 rx_clk 1\}} $settings] "flow stitches six core, one hclk and one rx chain"

# Measure utilization on the floorplan, before placement adds buffers
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $flow_out/2_1_floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan getCoreArea]
set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]
check [expr {abs($utilization - 46.0) <= 0.5}] [format "utilization at the floorplan %.2f%% (46%%)" $utilization]

# Read the placed design
source flow/libraries.tcl
read_db $placed
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Check the outline
set aspect [expr {max([$die dx], [$die dy]) / double(min([$die dx], [$die dy]))}]
check [expr {$aspect <= 1.5}] [format "die %.1f x %.1f um, aspect ratio %.3f (at most 1.5)" [um [$die dx]] [um [$die dy]] $aspect]

# Check each SRAM's orientation and row
# The band SRAMs line the south edge in MX, the column SRAMs and u_sym the north edge in R0, and the
# receive buffers face each other on the west edge.
set expected {
  u_engine/u_band0/u_macro MX south
  u_engine/u_band1/u_macro MX south
  u_engine/u_band2/u_macro MX south
  u_engine/u_col0/u_macro R0 north
  u_engine/u_col1/u_macro R0 north
  u_engine/u_sym/u_macro R0 north
  u_rx_buf0/u_macro MX west
  u_rx_buf1/u_macro R0 west
}
set box [dict create]
foreach {name orientation row} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    check 0 "$name exists"
    continue
  }
  dict set box $name [$inst getBBox]
  check [expr {[$inst getOrient] eq $orientation}] "$name in [$inst getOrient] ($orientation)"
}
set macro_count [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
check [expr {$macro_count == 8}] "$macro_count SRAMs (8)"
if {[dict size $box] != 8} {
  puts "FLOORPLAN CHECK FAIL"
  exit 1
}
proc edge {name side} {
  set b [dict get $::box $name]
  return [um [$b $side]]
}

# Check the strips between the macro rows and the die edge
foreach name {u_engine/u_band0/u_macro u_engine/u_band1/u_macro u_engine/u_band2/u_macro} {
  set strip [expr {[edge $name yMin] - [um [$die yMin]]}]
  check [expr {$strip >= 40 && $strip <= 60}] [format "%s %.1f um above the south edge (40 to 60)" $name $strip]
}
foreach name {u_engine/u_col0/u_macro u_engine/u_col1/u_macro u_engine/u_sym/u_macro} {
  set strip [expr {[um [$die yMax]] - [edge $name yMax]}]
  check [expr {$strip >= 40 && $strip <= 60}] [format "%s %.1f um below the north edge (40 to 60)" $name $strip]
}

# Check the capture gaps above and below the receive buffers
set gap_south [expr {[edge u_rx_buf0/u_macro yMin] - [edge u_engine/u_band0/u_macro yMax]}]
set gap_north [expr {[edge u_engine/u_col0/u_macro yMin] - [edge u_rx_buf1/u_macro yMax]}]
set channel [expr {[edge u_rx_buf1/u_macro yMin] - [edge u_rx_buf0/u_macro yMax]}]
check [expr {$gap_south >= 150}] [format "capture gap below u_rx_buf0 %.1f um (at least 150)" $gap_south]
check [expr {$gap_north >= 150}] [format "capture gap above u_rx_buf1 %.1f um (at least 150)" $gap_north]
check [expr {$channel > 0}] [format "receive channel %.1f um" $channel]

# Check the row order, u_sym at the east end, and 60 um between neighbours
check [expr {[edge u_engine/u_band0/u_macro xMax] + 60 <= [edge u_engine/u_band1/u_macro xMin] && [edge u_engine/u_band1/u_macro xMax] + 60 <= [edge u_engine/u_band2/u_macro xMin]}] "band SRAMs west to east, at least 60 um apart"
check [expr {[edge u_engine/u_col0/u_macro xMax] + 60 <= [edge u_engine/u_col1/u_macro xMin] && [edge u_engine/u_col1/u_macro xMax] + 60 <= [edge u_engine/u_sym/u_macro xMin]}] "u_col0, u_col1 and u_sym west to east, at least 60 um apart"

# Check that macros near a core edge are flush with it, since narrower rows get no tap
foreach name [dict keys $box] {
  foreach {side limit} [list xMin [um [$core xMin]] xMax [um [$core xMax]]] {
    set distance [expr {abs([edge $name $side] - $limit)}]
    if {$distance > 0.003 && $distance < 14} {
      check 0 [format "%s %.2f um from the core edge, neither flush nor 14 um" $name $distance]
    }
  }
}

# Check the 6.9 um grid of the top edges
foreach name [dict keys $box] {
  set offset [expr {fmod([edge $name yMax] - 0.8, 6.9)}]
  check [expr {$offset < 0.01 || $offset > 6.89}] [format "%s top edge %.2f um on the 6.9 um grid plus 0.8" $name [edge $name yMax]]
}

# Check the pin sides
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [[lindex [$bterm getBPins] 0] getBBox]
}
set sides {west {rx_*} north {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq}
           east {core_clk est_* soft_*} south {core_rst_n test_mode scan_en scan_in* scan_out*}}
set spans [dict create \
  west [list [edge u_rx_buf0/u_macro yMax] [edge u_rx_buf1/u_macro yMin]] \
  north [list [edge u_engine/u_col1/u_macro xMax] [edge u_engine/u_sym/u_macro xMin]] \
  east [list [edge u_engine/u_band2/u_macro yMax] [edge u_engine/u_sym/u_macro yMin]] \
  south [list [edge u_engine/u_band1/u_macro xMax] [edge u_engine/u_band2/u_macro xMin]]]
set placed_pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  dict for {candidate patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $candidate
      }
    }
  }
  set pin [pin_box $name]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  lassign [dict get $spans $side] low high
  switch $side {
    west { set ok [expr {[$pin xMin] == [$die xMin] && [um [$pin yMin]] >= $low && [um [$pin yMax]] <= $high}] }
    east { set ok [expr {[$pin xMax] == [$die xMax] && [um [$pin yMin]] >= $low && [um [$pin yMax]] <= $high}] }
    north { set ok [expr {[$pin yMax] == [$die yMax] && [um [$pin xMin]] >= $low && [um [$pin xMax]] <= $high}] }
    south { set ok [expr {[$pin yMin] == [$die yMin] && [um [$pin xMin]] >= $low && [um [$pin xMax]] <= $high}] }
    default { set ok 0 }
  }
  if {!$ok || $layer ni {met2 met3}} {
    check 0 "pin $name on the $side edge between its macros, on met2 or met3 ($layer)"
  }
  dict incr placed_pins $side
}
dict for {side count} $placed_pins {
  check 1 "$count pins checked on the $side edge"
}

# Check the supply pins and wires: met5 pins, nothing above met4 but supply
foreach net {VDD VSS} {
  set layers {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach pin_box [$bpin getBoxes] {
      lappend layers [[$pin_box getTechLayer] getName]
    }
  }
  check [expr {[lsort -unique $layers] eq "met5"}] "$net pins on [lsort -unique $layers] (met5)"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    if {[$shape isVia] || [[$shape getTechLayer] getName] eq "met5"} {
      incr high_wires
    }
  }
}
check [expr {$high_wires == 0}] "$high_wires signal wire shapes on met5"

# Trace the scan chains from scan_in to scan_out, through repair buffers
proc scan_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets] && $i < 50} {incr i} {
    set current [lindex $nets $i]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
  }
  return [list $flops $ports]
}

set domains [dict create]
foreach clock {core_clk hclk rx_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    dict set domains [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set synchronizers [split [string trim [read [open $flow_out/synchronizer_flops.txt]]] \n]
set chain_domains {}
set on_chains 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clocks {}
  set length 0
  set ends_at_port 0
  set forks 0
  while {$length < 100000} {
    lassign [scan_loads $net] flops ports
    if {[llength $flops] > 1} {
      incr forks
    }
    if {![llength $flops]} {
      set ends_at_port [expr {"scan_out\[$chain\]" in $ports}]
      break
    }
    set flop [lindex $flops 0]
    incr length
    if {[$flop getName] in $synchronizers} {
      check 0 "chain $chain passes synchronizer flop [$flop getName]"
    }
    lappend clocks [expr {[dict exists $domains [$flop getName]] ? [dict get $domains [$flop getName]] : "unclocked"}]
    set net [[$flop findITerm Q] getNet]
  }
  set clocks [lsort -unique $clocks]
  check [expr {$length > 0 && $ends_at_port && !$forks && [llength $clocks] == 1}] \
    "chain $chain: $length flops on $clocks, [expr {$ends_at_port ? {ends} : {does not end}}] at scan_out\[$chain\], $forks forks"
  lappend chain_domains [lindex $clocks 0]
  incr on_chains $length
}
check [expr {$chain_domains eq {core_clk core_clk core_clk core_clk core_clk core_clk hclk rx_clk}}] "chains by domain: $chain_domains"

# Count the flops left off the chains: synchronizers only
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "sky130_fd_sc_hd__df*" $master] && [$inst getName] ni $synchronizers} {
    incr plain
  }
}
check [expr {$plain == 0}] "$on_chains flops on chains, $plain plain flops outside the synchronizers"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
