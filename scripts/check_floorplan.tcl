# Floorplan and scan check

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cells {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

# Read the placed design
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach cell $sram_cells {
  read_lef $sram_dir/lef/$cell.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach cell $sram_cells {
  read_liberty $sram_dir/lib/${cell}_slow_1p08V_125C.lib
}
puts "Checking $::env(CHECK_DEF)"
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set misses 0

# Record one item
proc item {name ok detail} {
  global misses
  puts [format "%s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr misses
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Tell whether two boxes share area
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Targets of the specification
set notch_share 0.4
set utilization_min 52.0
set utilization_max 60.0
set release_floorplan_utilization 54.0
set release_routed_utilization 56.9
set opening_min 100.0
set macro_clearance_min 20.0
# capture distance of the timing plan, for read data and compare registers
set capture_distance 120.0
set edge_clearance_min 10.0
set arm_margin_min 25.0
set strip_min 50.0
set clk_chains 8
set clk_reg_chains 1

set die [$block getDieArea]
set core [$block getCoreArea]
set margin_x [expr {[$core xMin] - [$die xMin]}]
set margin_y [expr {[$core yMin] - [$die yMin]}]

# Notch
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$notch eq ""} {
  item "notch size" 0 "no placement blockage at the northeast corner"
  set notch [list [expr {[$die xMax] - round($notch_share * [$die dx])}] \
    [expr {[$die yMax] - round($notch_share * [$die dy])}] [$die xMax] [$die yMax]]
} else {
  set share_x [expr {double([lindex $notch 2] - [lindex $notch 0]) / [$die dx]}]
  set share_y [expr {double([lindex $notch 3] - [lindex $notch 1]) / [$die dy]}]
  item "notch size" [expr {abs($share_x - $notch_share) < 0.005 && abs($share_y - $notch_share) < 0.005}] \
    [format "%.1f%% of the width by %.1f%% of the height, target %.0f%%" \
      [expr {100 * $share_x}] [expr {100 * $share_y}] [expr {100 * $notch_share}]]
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
set arm_top [expr {$notch_y0 - $margin_y}]
set region_east [expr {$notch_x0 - $margin_x}]

set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_x0 && [$box yMin] <= $notch_y0 && [$box xMax] >= $notch_x1 && [$box yMax] >= $notch_y1} {
    lappend covered [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer $routing_layers {
  if {$layer ni $covered} {
    lappend open_layers $layer
  }
}
item "notch obstructions" [expr {[llength $open_layers] == 0}] \
  "[llength $routing_layers] routing layers, open: [expr {$open_layers eq {} ? "none" : $open_layers}]"

set count 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$notch]} {
    incr count
  }
}
item "notch rows" [expr {$count == 0}] "$count rows enter it"

set count 0
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$notch]} {
    incr count
  }
}
item "notch cells" [expr {$count == 0}] "$count instances enter it"

set count 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box {*}$notch]} {
        incr count
      }
    }
  }
}
item "notch pins" [expr {$count == 0}] "$count pin shapes enter it"

# Collect the layers and boxes of every wire
# Special wires give boxes directly; signal wires are walked shape by shape.
set special_layers {}
set wire_layers {}
set notch_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
        dict set special_layers [lindex $layers 0] 1
      }
      if {[overlaps $sbox {*}$notch]} {
        incr notch_wires
      }
      foreach layer $layers {
        dict set wire_layers $layer 1
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape]} {
      set geometry [$shape cget -shape]
      if {[$geometry isVia]} {
        set via [expr {[$geometry getTechVia] ne "NULL" ? [$geometry getTechVia] : [$geometry getVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$geometry getTechLayer] getName]]
      }
      foreach layer $layers {
        dict set wire_layers $layer 1
        if {![string equal [$net getSigType] SIGNAL] && ![string equal [$net getSigType] CLOCK]} {
          continue
        }
        dict set signal_layers $layer 1
      }
      if {[$geometry xMin] < $notch_x1 && [$geometry xMax] > $notch_x0 \
          && [$geometry yMin] < $notch_y1 && [$geometry yMax] > $notch_y0} {
        incr notch_wires
      }
    }
  }
}
item "notch wires" [expr {$notch_wires == 0}] "$notch_wires wire and via shapes enter it"

# Utilization over the L
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_l [expr {[um [$core dx]] * [um [$core dy]] \
  - [um [expr {[$core xMax] - $region_east}]] * [um [expr {[$core yMax] - $arm_top}]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_l}]
item "utilization" [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] \
  [format "%.1f%% over an L core of %.3f mm2 (cells %.3f mm2, memories %.3f mm2), allowed %.0f to %.0f%%" \
    $utilization [expr {$core_l / 1e6}] [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] \
    $utilization_min $utilization_max]

# Compare with release 1.x at the floorplan and here
# The floorplan's figure counts the synthesized cells with their scan twins
# and the memories, before spares, repair and the clock tree.
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set floorplan_utilization ""
if {[info exists ::env(CHECK_FLOORPLAN_FIGURE)] && [file exists $::env(CHECK_FLOORPLAN_FIGURE)]} {
  set figure [open $::env(CHECK_FLOORPLAN_FIGURE)]
  regexp {floorplan_utilization_pct\s+([0-9.]+)} [read $figure] -> floorplan_utilization
  close $figure
}
item "floorplan utilization" [expr {$floorplan_utilization ne "" && $floorplan_utilization <= $utilization_max}] \
  [expr {$floorplan_utilization eq "" ? "no figure from the floorplan stage" : \
    [format "%.1f%% at the floorplan, release 1.x %.1f%%, ceiling %.0f%%" \
      $floorplan_utilization $release_floorplan_utilization $utilization_max]}]
puts [format "      %-22s %.1f%% here, release 1.x %.1f%% routed, %.1f points to the ceiling; spares %.4f mm2 (%.2f points)" \
  "against release 1.x" $utilization $release_routed_utilization [expr {$utilization_max - $utilization}] \
  [expr {$spare_area / 1e6}] [expr {100 * $spare_area / $core_l}]]

# Find a memory by its wrapper instance
proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}?u_macro" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    return ""
  }
  return [lindex $found 0]
}

# Tell which edge of a memory carries its signal pins
proc pin_edge {inst} {
  set x0 1e15
  set y0 1e15
  set x1 -1e15
  set y1 -1e15
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set rect [$iterm getBBox]
    set x0 [expr {min($x0, [$rect xMin])}]
    set y0 [expr {min($y0, [$rect yMin])}]
    set x1 [expr {max($x1, [$rect xMax])}]
    set y1 [expr {max($y1, [$rect yMax])}]
  }
  set box [$inst getBBox]
  if {$y1 - $y0 < [$box getDY] / 10 && $y0 == [$box yMin]} {
    return south
  }
  if {$y1 - $y0 < [$box getDY] / 10 && $y1 == [$box yMax]} {
    return north
  }
  if {$x1 - $x0 < [$box getDX] / 10 && $x0 == [$box xMin]} {
    return west
  }
  if {$x1 - $x0 < [$box getDX] / 10 && $x1 == [$box xMax]} {
    return east
  }
  return mixed
}

# Memories
set memories {
  u_cov_nn0  RM_IHPSG13_1P_512x64_c2_bm_bist MX   north
  u_cov_nn1  RM_IHPSG13_1P_512x64_c2_bm_bist MX   north
  u_cov_yy0  RM_IHPSG13_1P_512x64_c2_bm_bist R0   south
  u_cov_yy1  RM_IHPSG13_1P_512x64_c2_bm_bist R0   south
  u_wgt_bank RM_IHPSG13_1P_512x64_c2_bm_bist R90  east
  u_eig_bank RM_IHPSG13_1P_256x64_c2_bm_bist R0   south
  u_smp_buf0 RM_IHPSG13_1P_256x32_c2_bm_bist MX   north
  u_smp_buf1 RM_IHPSG13_1P_256x32_c2_bm_bist R0   south
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grid [$tech getManufacturingGrid]
set placed {}
foreach {wrapper cell orient edge} $memories {
  set inst [find_macro $wrapper]
  if {$inst eq ""} {
    item "$wrapper" 0 "not found exactly once"
    continue
  }
  set box [$inst getBBox]
  set origin [$inst getOrigin]
  set on_grid [expr {[lindex $origin 0] % $grid == 0 && [lindex $origin 1] % $grid == 0 \
    && ([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0}]
  set found_edge [pin_edge $inst]
  set ok [expr {[[$inst getMaster] getName] eq $cell && [$inst getOrient] eq $orient \
    && $found_edge eq $edge && $on_grid && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  item "$wrapper" $ok [format "%s %s at %.2f %.2f, pins %s, %s, %s" [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $found_edge \
    [expr {$on_grid ? "on the site grid" : "off the site grid"}] [$inst getPlacementStatus]]
  dict set placed $wrapper $box

  # Count the data outputs
  set width 0
  foreach iterm [$inst getITerms] {
    if {[string match {A_DOUT*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      incr width
    }
  }
  dict set read_widths $wrapper $width
}

# Measure a cell's distance from its memory's pin edge
# A cell beside or behind the memory is measured back to the edge, and a cell
# beyond either end of the edge counts its overhang when that is larger.
proc pin_distance {wrapper cell} {
  global placed memories
  set box [dict get $placed $wrapper]
  set edge [lindex $memories [expr {[lsearch -exact $memories $wrapper] + 3}]]
  switch -- $edge {
    north { set distance [expr {max([$cell yMin] - [$box yMax], [$box yMax] - [$cell yMax])}] }
    south { set distance [expr {max([$box yMin] - [$cell yMax], [$cell yMin] - [$box yMin])}] }
    east { set distance [expr {max([$cell xMin] - [$box xMax], [$box xMax] - [$cell xMax])}] }
    west { set distance [expr {max([$box xMin] - [$cell xMax], [$cell xMin] - [$box xMin])}] }
  }
  set along [expr {$edge in {north south} ? max([$box xMin] - [$cell xMax], [$cell xMin] - [$box xMax], 0) \
    : max([$box yMin] - [$cell yMax], [$cell yMin] - [$box yMax], 0)}]
  return [expr {max($distance, $along)}]
}

# Positions in the southern arm and the north-west region
if {[dict size $placed] == [llength $memories] / 4} {
  set nn0 [dict get $placed u_cov_nn0]
  set nn1 [dict get $placed u_cov_nn1]
  set yy0 [dict get $placed u_cov_yy0]
  set yy1 [dict get $placed u_cov_yy1]
  set wgt [dict get $placed u_wgt_bank]

  item "bottom row" [expr {[$nn0 yMin] == [$core yMin] && [$nn1 yMin] == [$core yMin] && [$nn0 xMax] < [$nn1 xMin]}] \
    [format "flush with the south edge, gap %.2f um" [um [expr {[$nn1 xMin] - [$nn0 xMax]}]]]
  item "bottom-row gap" [expr {[um [expr {[$nn1 xMin] - [$nn0 xMax]}]] >= $opening_min}] \
    [format "%.2f um, at least %.0f um" [um [expr {[$nn1 xMin] - [$nn0 xMax]}]] $opening_min]
  item "top row" [expr {[$yy0 yMax] <= $arm_top && $arm_top - [$yy0 yMax] < $row_height \
      && [$yy1 yMax] == [$yy0 yMax] && [$yy0 xMax] < [$yy1 xMin]}] \
    [format "%.2f um under the arm's north edge" [um [expr {$arm_top - [$yy0 yMax]}]]]
  item "west opening" [expr {[um [expr {[$yy0 xMin] - [$core xMin]}]] >= $opening_min}] \
    [format "%.2f um, at least %.0f um" [um [expr {[$yy0 xMin] - [$core xMin]}]] $opening_min]
  item "middle opening" [expr {[um [expr {[$yy1 xMin] - [$yy0 xMax]}]] >= $opening_min}] \
    [format "%.2f um, at least %.0f um" [um [expr {[$yy1 xMin] - [$yy0 xMax]}]] $opening_min]

  set below [um [expr {[$wgt yMin] - [$core yMin]}]]
  set above [um [expr {$arm_top - [$wgt yMax]}]]
  set strip [um [expr {[$core xMax] - [$wgt xMax]}]]
  item "weight bank" [expr {$below >= $arm_margin_min && $above >= $arm_margin_min && $strip >= $strip_min \
      && [$wgt xMin] > max([$nn1 xMax], [$yy1 xMax])}] \
    [format "%.2f um below, %.2f um above, east strip %.2f um" $below $above $strip]

  set region_ok 1
  foreach wrapper {u_smp_buf0 u_smp_buf1 u_eig_bank} {
    set box [dict get $placed $wrapper]
    if {[$box yMin] < $arm_top || [$box xMax] > $region_east} {
      set region_ok 0
    }
  }
  item "north-west region" $region_ok "sample buffers and eigenvector bank above the arm, west of the notch"

  # Measure each memory's clearance to the others, the edges and the notch
  set problems {}
  set report {}
  dict for {wrapper box} $placed {
    set nearest 1e15
    dict for {other other_box} $placed {
      if {$other eq $wrapper} {
        continue
      }
      set dx [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax], 0)}]
      set dy [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax], 0)}]
      set nearest [expr {min($nearest, max($dx, $dy))}]
    }
    if {[um $nearest] < $macro_clearance_min} {
      lappend problems "$wrapper too near another memory"
    }
    foreach {edge distance} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
      if {$distance < 0 || ($distance > 0 && [um $distance] < $edge_clearance_min)} {
        lappend problems "$wrapper [format %.2f [um $distance]] um from the $edge edge"
      }
    }
    if {[$box yMax] > $arm_top && [um [expr {$region_east - [$box xMax]}]] < $edge_clearance_min} {
      lappend problems "$wrapper [format %.2f [um [expr {$region_east - [$box xMax]}]]] um from the notch"
    }
    lappend report [format "%s %.1f" $wrapper [um $nearest]]
  }
  item "clearances" [expr {[llength $problems] == 0}] \
    "nearest memory (um): [join $report {, }]; edges flush or at least $edge_clearance_min um[expr {$problems eq {} ? "" : "; [join $problems {; }]"}]"

  # Self-test and read data placement
  # The controller stands in the bottom-row gap beside the register file, and
  # each wrapper's compare and read data registers in the strip along its
  # memory's pin edge.
  set controller 0
  set outside 0
  set strips {}
  set reads {}
  set read_counts {}
  set far {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set cell [$inst getBBox]
    if {[string match u_mem_test.* $name]} {
      incr controller
      if {[$cell xMin] < [$nn0 xMax] || [$cell xMax] > [$nn1 xMin] || [$cell yMax] > [$nn0 yMax]} {
        incr outside
      }
      continue
    }
    if {[regexp {^(u_\w+)\.rdata_q\[[0-9]+\]} $name -> wrapper] && [dict exists $placed $wrapper]} {
      set distance [pin_distance $wrapper $cell]
      dict incr read_counts $wrapper
      if {![dict exists $reads $wrapper] || $distance > [dict get $reads $wrapper]} {
        dict set reads $wrapper $distance
      }
      continue
    }
    if {![regexp {^(u_\w+)\.(check[12]_q|even[12]_q|odd[12]_q|fail_q)} $name -> wrapper]
        || ![dict exists $placed $wrapper]} {
      continue
    }
    set distance [pin_distance $wrapper $cell]
    if {![dict exists $strips $wrapper] || $distance > [dict get $strips $wrapper]} {
      dict set strips $wrapper $distance
    }
  }
  item "self-test controller" [expr {$controller > 0 && $outside == 0}] \
    "$controller cells of u_mem_test, $outside outside the bottom-row gap"

  # Keep the register port beside its pins
  # A region that held the controller would keep other cells out of its area.
  set port_cells 0
  set port_inside 0
  foreach inst [$block getInsts] {
    if {[string match {u_reg_port.*} [string map {\\ {}} [$inst getName]]]} {
      incr port_cells
      set cell [$inst getBBox]
      if {[$cell xMin] >= [$nn0 xMax] && [$cell xMax] <= [$nn1 xMin] && [$cell yMax] <= [$nn0 yMax]} {
        incr port_inside
      }
    }
  }
  item "register port" [expr {$port_cells > 0 && 2 * $port_inside >= $port_cells}] \
    "$port_inside of $port_cells cells of u_reg_port in the bottom-row gap, at least half"
  set report {}
  foreach {wrapper cell orient edge} $memories {
    if {![dict exists $strips $wrapper]} {
      lappend far "$wrapper has no compare registers"
      continue
    }
    set distance [um [dict get $strips $wrapper]]
    lappend report [format "%s %.0f" $wrapper $distance]
    if {$distance > $capture_distance} {
      lappend far $wrapper
    }
  }
  item "self-test at pin rows" [expr {[llength $far] == 0}] \
    "farthest compare register from its memory's pin edge (um): [join $report {, }]; at most the capture distance of $capture_distance um[expr {$far eq {} ? "" : "; [join $far {, }]"}]"

  # Hold every read data register to the same strip
  set report {}
  set far {}
  foreach {wrapper cell orient edge} $memories {
    set count [expr {[dict exists $read_counts $wrapper] ? [dict get $read_counts $wrapper] : 0}]
    set width [dict get $read_widths $wrapper]
    if {$count == 0} {
      lappend far "$wrapper has no read data registers"
      continue
    }
    set distance [um [dict get $reads $wrapper]]
    lappend report [format "%s %.0f (%d of %d)" $wrapper $distance $count $width]
    if {$count != $width} {
      lappend far "$wrapper has $count read data registers for $width data outputs"
    }
    if {$distance > $capture_distance} {
      lappend far $wrapper
    }
  }
  item "read data at pin rows" [expr {[llength $far] == 0}] \
    "farthest read data register from its memory's pin edge (um), registers of data outputs: [join $report {, }]; at most the capture distance of $capture_distance um[expr {$far eq {} ? "" : "; [join $far {, }]"}]"
}

# Pins by interface
set sample_y0 1e15
set sample_y1 -1e15
foreach wrapper {u_smp_buf0 u_smp_buf1} {
  if {[dict exists $placed $wrapper]} {
    set sample_y0 [expr {min($sample_y0, [[dict get $placed $wrapper] yMin])}]
    set sample_y1 [expr {max($sample_y1, [[dict get $placed $wrapper] yMax])}]
  }
}
set sides [dict create \
  sample [list west {^smp_}] \
  weight [list east {^wgt_}] \
  south [list south {^(reg_|scan_|clk$|rst_n$|clk_reg$|rst_reg_n$)}]]
set pin_layers {Metal2 Metal3 Metal4 Metal5}
dict for {interface spec} $sides {
  lassign $spec edge pattern
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![regexp $pattern [$bterm getName]]} {
      continue
    }
    incr count
    set ok [expr {[llength [$bterm getBPins]] > 0}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        switch $edge {
          west {
            set ok [expr {$ok && [$box xMin] == [$die xMin] && [$box yMin] >= $sample_y0 && [$box yMax] <= $sample_y1}]
          }
          east {
            set ok [expr {$ok && [$box xMax] == [$die xMax] && [dict exists $placed u_wgt_bank] \
              && [$box yMin] >= [[dict get $placed u_wgt_bank] yMin] && [$box yMax] <= [[dict get $placed u_wgt_bank] yMax]}]
          }
          south {
            set ok [expr {$ok && [$box yMin] == [$die yMin] && [dict exists $placed u_cov_nn0] \
              && [$box xMin] >= [[dict get $placed u_cov_nn0] xMax] && [$box xMax] <= [[dict get $placed u_cov_nn1] xMin]}]
          }
        }
        set ok [expr {$ok && $layer in $pin_layers}]
      }
    }
    if {!$ok} {
      lappend wrong [$bterm getName]
    }
  }
  item "pins $interface" [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count ports on the $edge edge, misplaced: [expr {$wrong eq {} ? "none" : [lrange $wrong 0 7]}]"
}
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set known 0
  dict for {interface spec} $sides {
    if {[regexp [lindex $spec 1] [$bterm getName]]} {
      set known 1
    }
  }
  if {!$known} {
    lappend loose [$bterm getName]
  }
}
item "pins by interface" [expr {[llength $loose] == 0}] \
  "ports of no interface: [expr {$loose eq {} ? "none" : [lrange $loose 0 7]}]"

# Flow settings and layers
set routing [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]
item "routing layers" [expr {[lindex $routing 0] in {Metal1 Metal2} && [lindex $routing 1] eq "Metal5"}] \
  "signals on [join $routing { to }], Metal1 for cell pins"

set supply_layers {}
set supply_ok 1
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
set straps [lsort [dict keys $special_layers]]
item "grid layers" [expr {"Metal5" in $straps && "TopMetal1" in $straps \
    && [lsort [dict keys $supply_layers]] eq "TopMetal1" \
    && [llength [lsearch -all -inline -not -regexp $straps {^(Metal1|Metal5|TopMetal1)$}]] == 0}] \
  "straps on [join $straps {, }], supply pins on [join [dict keys $supply_layers] {, }]"

set signal_wire_layers [expr {[info exists signal_layers] ? [lsort [dict keys $signal_layers]] : {}}]
item "signal wires" [expr {[llength [lsearch -all -inline -not -regexp $signal_wire_layers {^Metal[1-5]$}]] == 0}] \
  "on [expr {$signal_wire_layers eq {} ? "no layer yet" : [join $signal_wire_layers {, }]}]"

set top [dict exists $wire_layers TopMetal2]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        set top 1
      }
    }
  }
}
item "TopMetal2" [expr {!$top}] [expr {$top ? "drawn on" : "nothing drawn"}]

# Scan chains
# Scan flops take the chain on SCD and the enable on SCE; buffers and
# inverters that placement adds are followed through.
set kinds {}
proc cell_kind {master} {
  global kinds
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    set kind other
    set cell [get_lib_cells -quiet */$name]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set kind buffer
    } elseif {[$master findMTerm SCD] ne "NULL"} {
      set kind scan
    }
    dict set kinds $name $kind
  }
  return [dict get $kinds $name]
}

# List the input pins that a net reaches through buffers
proc reached {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[cell_kind [$inst getMaster]] eq "buffer"} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend found {*}[reached [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# Find the driver of a net through buffers
proc source_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[cell_kind [$inst getMaster]] ne "buffer"} {
      return $iterm
    }
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
        return [source_of [$input getNet]]
      }
    }
  }
  return ""
}

set clock_of {}
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {![[$inst getMaster] isBlock]} {
      dict lappend clock_of [$inst getName] [get_name $clock]
    }
  }
}
set registers [all_registers -cells -edge_triggered]
set scan_total 0
set plain {}
foreach register $registers {
  set inst [sta::sta_to_db_inst $register]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[cell_kind [$inst getMaster]] eq "scan"} {
    incr scan_total
  } else {
    lappend plain [$inst getName]
  }
}
item "scan flops" [expr {[llength $plain] == 0 && $scan_total > 0}] \
  "$scan_total scan flops, [llength $plain] plain flops[expr {$plain eq {} ? "" : ", first [lindex $plain 0]"}]"

set scan_enable [$block findBTerm scan_en]
set wrong_enable 0
foreach inst [$block getInsts] {
  if {[cell_kind [$inst getMaster]] ne "scan"} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL" || [source_of $net] ne $scan_enable} {
    incr wrong_enable
  }
}
item "scan enable" [expr {$scan_enable ne "NULL" && $wrong_enable == 0}] \
  "$wrong_enable scan flops whose enable is not scan_en"

set chained {}
set lengths {}
set chain_count [expr {$clk_chains + $clk_reg_chains}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected [expr {$chain < $clk_chains ? "clk" : "clk_reg"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    item "chain $chain" 0 "scan_in\[$chain\] or scan_out\[$chain\] missing or unconnected"
    continue
  }
  set length 0
  set clocks {}
  set problem ""
  set net [$scan_in getNet]
  set last ""
  while {1} {
    set next {}
    foreach pin [reached $net] {
      if {[string match *dbITerm* $pin] && [[$pin getMTerm] getName] eq "SCD"} {
        lappend next $pin
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      set problem "forks after [expr {$last eq {} ? "scan_in" : [$last getName]}]"
      break
    }
    set last [[lindex $next 0] getInst]
    if {[dict exists $chained [$last getName]]} {
      set problem "meets [$last getName] twice"
      break
    }
    dict set chained [$last getName] $chain
    incr length
    foreach clock [expr {[dict exists $clock_of [$last getName]] ? [dict get $clock_of [$last getName]] : "none"}] {
      dict set clocks $clock 1
    }
    set net NULL
    foreach output [$last getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" && [[$output getMTerm] getName] eq "Q"} {
        set net [$output getNet]
      }
    }
    if {$net eq "NULL"} {
      set problem "ends on [$last getName] with no Q net"
      break
    }
  }

  # Find the gate in front of scan_out and its two sources
  if {$problem eq "" && $last ne ""} {
    set gate_pin [expr {[$scan_out getNet] eq "NULL" ? "" : [source_of [$scan_out getNet]]}]
    set sources {}
    if {$gate_pin ne "" && [string match *dbITerm* $gate_pin]} {
      foreach input [[$gate_pin getInst] getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
          set source [source_of [$input getNet]]
          lappend sources [expr {[string match *dbBTerm* $source] ? [$source getName] \
            : [string match *dbITerm* $source] ? [[$source getInst] getName] : "none"}]
        }
      }
    }
    if {[lsort $sources] ne [lsort [list scan_mode [$last getName]]]} {
      set problem "scan_out\[$chain\] is not scan_mode and the last flop"
    }
  }
  if {$length == 0 && $problem eq ""} {
    set problem "scan_in\[$chain\] reaches no scan flop"
  }
  dict set lengths $chain $length
  set clock_list [dict keys $clocks]
  item "chain $chain" [expr {$problem eq "" && $clock_list eq $expected}] \
    "$length flops on [expr {$clock_list eq {} ? "no clock" : [join $clock_list {, }]}], expected $expected[expr {$problem eq "" ? "" : ", $problem"}]"
}

set clk_lengths {}
dict for {chain length} $lengths {
  if {$chain < $clk_chains} {
    lappend clk_lengths $length
  }
}
set spread [expr {[llength $clk_lengths] ? [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] : -1}]
item "chain balance" [expr {[llength $clk_lengths] == $clk_chains && $spread >= 0 && $spread <= 1}] \
  "the $clk_chains chains on clk differ by $spread flops, at most 1"
item "chain coverage" [expr {[dict size $chained] == $scan_total && $scan_total > 0}] \
  "[dict size $chained] of $scan_total scan flops on a chain"

# Verdict
if {$misses > 0} {
  puts "FLOORPLAN CHECK FAILED: $misses items"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
