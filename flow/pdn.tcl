# Power grid

source [file join [file dirname [info script]] setup.tcl]

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# Place a box of a master as its instance is turned
proc placed_box {inst box} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set origin [$inst getBBox]
  set xs {}
  set ys {}
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    switch [$inst getOrient] {
      R0 { set point [list $x $y] }
      MX { set point [list $x [expr {$height - $y}]] }
      MY { set point [list [expr {$width - $x}] $y] }
      R180 { set point [list [expr {$width - $x}] [expr {$height - $y}]] }
      R90 { set point [list [expr {$height - $y}] $x] }
      R270 { set point [list $y [expr {$width - $x}]] }
      default { error "[$inst getName] is turned [$inst getOrient]" }
    }
    lappend xs [expr {[lindex $point 0] + [$origin xMin]}]
    lappend ys [expr {[lindex $point 1] + [$origin yMin]}]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Align the TopMetal1 straps with the weight bank
# The turned bank's VDD! pins near its signal edge form a band narrower than
# the strap pitch, so the straps are shifted until a VDD strap crosses the
# middle of that band.
set bank [find_macro u_wgt_bank]
set bank_length [[$bank getMaster] getHeight]
set band_x0 1e12
set band_x1 -1e12
foreach mpin [[[$bank getMaster] findMTerm VDD!] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[$box yMax] - [$box yMin] >= $bank_length} {
      continue
    }
    lassign [placed_box $bank $box] x0 - x1
    set band_x0 [expr {min($band_x0, double($x0) / $dbu)}]
    set band_x1 [expr {max($band_x1, double($x1) / $dbu)}]
  }
}
set tm1_width $::env(PDN_TM1_WIDTH)
set tm1_spacing $::env(PDN_TM1_SPACING)
set tm1_pitch $::env(PDN_TM1_PITCH)
set vdd_center [expr {1.5 * $tm1_width + $tm1_spacing}]
set tm1_offset [expr {fmod(($band_x0 + $band_x1) / 2 - $core_x0 - $vdd_center, $tm1_pitch)}]
set tm1_offset [expr {round($tm1_offset / 0.005) * 0.005}]
puts [format "Weight bank VDD! band %.2f to %.2f um, TopMetal1 offset %.3f um" \
  $band_x0 $band_x1 $tm1_offset]

# Core grid
# Metal1 rails join the TopMetal1 straps, which are the block's supply pins,
# through stacked vias. The Metal5 straps lie between rails, clear of those
# vias, and cross the TopMetal1 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::env(PDN_M5_WIDTH) \
  -spacing $::env(PDN_M5_SPACING) -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width \
  -spacing $tm1_spacing -pitch $tm1_pitch -offset $tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Upright memories
# Their supply pins run north-south on Metal4, split into a periphery band
# near the signal pins and an array band, so the straps are closer than the
# periphery band is tall.
define_pdn_grid -name memories -macro -orient {R0 MX MY R180} -cells {RM_IHPSG13_1P_.*} \
  -halo $::env(MACRO_HALO)
add_pdn_stripe -grid memories -layer Metal5 -width $::env(PDN_MACRO_WIDTH) \
  -spacing $::env(PDN_MACRO_SPACING) -pitch $::env(PDN_MACRO_PITCH) -offset $::env(PDN_MACRO_OFFSET)
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# Turned memories
# Their supply pins run east-west, so the core's TopMetal1 straps reach them
# with stacked vias through Metal5.
define_pdn_grid -name turned -macro -orient {R90 R270 MXR90 MYR90} -cells {RM_IHPSG13_1P_.*} \
  -halo $::env(MACRO_HALO)
add_pdn_connect -grid turned -layers {Metal4 TopMetal1}

pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(FLOW_TO).odb
write_def $::env(FLOW_TO).def
