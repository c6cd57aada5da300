# Floorplan

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# Measure the netlist
# A register's area is counted as that of its scan twin, since scan
# replacement runs after the floorplan.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}
puts [format "Cells %.0f um2, scan growth %.0f um2, memories %.0f um2" \
  $cell_area $scan_growth $macro_area]

# Size the height from the weight bank
# The southern arm holds the weight bank turned by 90 degrees with a margin
# above and below, and the arm is the share of the height below the notch.
set space_x $::env(CORE_SPACE_X)
set space_y $::env(CORE_SPACE_Y)
set notch $::env(FLOOR_NOTCH)
set bank [[find_macro u_wgt_bank] getMaster]
set bank_length [expr {double(max([$bank getWidth], [$bank getHeight])) / $dbu}]
set arm_rows [expr {int(ceil(($bank_length + 2 * $::env(FLOOR_ARM_MARGIN)) / $row_height))}]
set notch_y [expr {$arm_rows * $row_height + 2 * $space_y}]
set core_rows [expr {int(round(($notch_y / (1 - $notch) - 2 * $space_y) / $row_height))}]
set die_height [expr {$core_rows * $row_height + 2 * $space_y}]
set notch_height [expr {$die_height - $notch_y}]
puts [format "Height %.2f um: arm of %d rows for a %.2f um bank, notch %.2f um (%.1f%%)" \
  $die_height $arm_rows $bank_length $notch_height [expr {100 * $notch_height / $die_height}]]

# Size the width from the utilization over the L
# The core is the die less its margins and less the notch, widened by the
# margin on its two inner edges, so the notch keeps the die's proportions.
set utilization [expr {$::env(FLOOR_UTILIZATION) / 100.0}]
set needed [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set core_height [expr {$die_height - 2 * $space_y}]
set die_width [expr {($needed + 2 * $space_x * $core_height) / ($core_height - $notch * $notch_height)}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]

# Keep the frozen outline
# From RTL freeze the width is fixed, and the netlist's area only moves the
# utilization that it gives.
if {[info exists ::env(FLOOR_DIE_WIDTH)] && $::env(FLOOR_DIE_WIDTH) ne ""} {
  puts [format "Width %.2f um from the utilization, %.2f um frozen" $die_width $::env(FLOOR_DIE_WIDTH)]
  set die_width $::env(FLOOR_DIE_WIDTH)
}
set notch_x [expr {round((1 - $notch) * $die_width / $site_width) * $site_width}]
set notch_width [expr {$die_width - $notch_x}]
set core_l [expr {($die_width - 2 * $space_x) * $core_height - $notch_width * $notch_height}]
puts [format "Width %.2f um, notch %.2f um (%.1f%%)" \
  $die_width $notch_width [expr {100 * $notch_width / $die_width}]]
set floorplan_utilization [expr {100 * ($cell_area + $scan_growth + $macro_area) / $core_l}]
puts [format "Core L %.0f um2, utilization %.1f%%" $core_l $floorplan_utilization]

# Record the utilization for the floorplan check
set figure [open $::env(FLOW_TO).utilization w]
puts $figure [format "floorplan_utilization_pct %.2f" $floorplan_utilization]
close $figure

# Make the die and rows
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $space_x $space_y [expr {$die_width - $space_x}] [expr {$die_height - $space_y}]]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# Block the notch
# The die is a box, so the notch is closed to cells on every layer. Rows stop
# a core margin short of it, as they do at the die's edges.
set notch_box [list $notch_x $notch_y $die_width $die_height]
create_blockage -region $notch_box
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  create_obstruction -region $notch_box -layer $layer
}

set row_top [expr {round(($notch_y - $space_y) * $dbu)}]
set row_end [expr {round(($notch_x - $space_x) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_top} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set origin [$row getOrigin]
  set spacing [$row getSpacing]
  set sites [expr {($row_end - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}

write_db $::env(FLOW_TO).odb
write_def $::env(FLOW_TO).def
