# Macro placement

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78
set halo $::env(MACRO_HALO)
set gap $::env(MACRO_GAP)

# Read the outline
# The notch is the placement blockage at the die's northeast corner.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch_x [expr {double([$box xMin]) / $dbu}]
    set notch_y [expr {double([$box yMin]) / $dbu}]
  }
}
set arm_top [expr {$notch_y - ($core_y0 - double([$die yMin]) / $dbu)}]
set region_east [expr {$notch_x - ($core_x0 - double([$die xMin]) / $dbu)}]
puts [format "Arm top %.2f um, north-west region east edge %.2f um" $arm_top $region_east]

# Find the edge of a memory's master that carries its signal pins
proc pin_edge {master} {
  set x0 1e15
  set y0 1e15
  set x1 -1e15
  set y1 -1e15
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
  }
  if {$y1 - $y0 < [$master getHeight] / 10} {
    return [expr {$y0 == 0 ? "south" : "north"}]
  }
  if {$x1 - $x0 < [$master getWidth] / 10} {
    return [expr {$x0 == 0 ? "west" : "east"}]
  }
  error "[$master getName] has signal pins on more than one edge"
}

# Choose the orientation that turns the pins to one side
# Each orientation is listed with where it takes the south, east, north and
# west edges of the master.
proc facing {wrapper side} {
  set turns {
    R0   {south east north west}
    MX   {north east south west}
    R90  {east north west south}
    R270 {west south east north}
    MY   {south west north east}
    R180 {north west south east}
  }
  set edge [pin_edge [[find_macro $wrapper] getMaster]]
  set index [lsearch {south east north west} $edge]
  foreach {orient sides} $turns {
    if {[lindex $sides $index] eq $side} {
      return $orient
    }
  }
}

# Place one memory on the sites and rows
# The row is the one at or below y, or at or above it where snap is up.
proc place_memory {wrapper x y side {snap down}} {
  upvar core_x0 core_x0 core_y0 core_y0 site_width site_width row_height row_height
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  set rows [expr {($y - $core_y0) / $row_height}]
  set rows [expr {$snap eq "up" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
  set y [expr {$core_y0 + $rows * $row_height}]
  set inst [find_macro $wrapper]
  set orient [facing $wrapper $side]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "%-12s %-32s at %9.2f %9.2f %-4s pins %s" \
    $wrapper [[$inst getMaster] getName] $x $y $orient $side]
}

set covariance [[find_macro u_cov_nn0] getMaster]
set bank_width [expr {double([$covariance getWidth]) / $dbu}]
set bank_height [expr {double([$covariance getHeight]) / $dbu}]

# Place the covariance banks
# Both rows face the channel between them. The top row leaves an opening at
# its west end and one between its banks for the north-west region.
set top_west [expr {$core_x0 + $gap}]
set top_east [expr {$top_west + $bank_width + $gap}]
set top_y [expr {$arm_top - $bank_height}]
place_memory u_cov_nn0 $core_x0 $core_y0 north
place_memory u_cov_nn1 $top_east $core_y0 north
place_memory u_cov_yy0 $top_west $top_y south
place_memory u_cov_yy1 $top_east $top_y south

# Place the weight bank
# Turned so that its pins face the east edge across the weight port's strip.
set weight [[find_macro u_wgt_bank] getMaster]
set weight_across [expr {double(min([$weight getWidth], [$weight getHeight])) / $dbu}]
set weight_along [expr {double(max([$weight getWidth], [$weight getHeight])) / $dbu}]
set weight_x [expr {$core_x1 - $::env(EAST_STRIP) - $weight_across}]
set weight_y [expr {($core_y0 + $arm_top - $weight_along) / 2}]
place_memory u_wgt_bank $weight_x $weight_y east

# Place the north-west region
# The sample buffers face each other across the sample input's channel, which
# opens onto the west strip. The eigenvector bank faces the channel over the
# opening between the top-row banks. Both keep two halos from the top row.
set top_row [expr {double([[[find_macro u_cov_yy0] getBBox] yMax]) / $dbu}]
set sample [[find_macro u_smp_buf0] getMaster]
set sample_height [expr {double([$sample getHeight]) / $dbu}]
set sample_x [expr {$core_x0 + $::env(WEST_STRIP)}]
set sample_y [expr {$top_row + 2 * $halo}]
place_memory u_smp_buf0 $sample_x $sample_y north up
place_memory u_smp_buf1 $sample_x [expr {$sample_y + $sample_height + $::env(SAMPLE_CHANNEL)}] south up

set eigen [[find_macro u_eig_bank] getMaster]
set eigen_width [expr {double([$eigen getWidth]) / $dbu}]
set opening [expr {$top_west + $bank_width + $gap / 2}]
set eigen_x [expr {min($opening - $eigen_width / 2, $region_east - $halo - $site_width - $eigen_width)}]
place_memory u_eig_bank $eigen_x [expr {$top_row + $::env(EIGEN_CHANNEL)}] south up

# Keep cells off the macros' edges
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20

write_db $::env(FLOW_TO).odb
write_def $::env(FLOW_TO).def
