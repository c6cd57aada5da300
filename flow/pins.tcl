# Pin placement

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)

# Measure a memory's placed outline in microns
proc memory_box {wrapper} {
  set box [[find_macro $wrapper] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Constrain each interface to its edge
# Samples enter beside the sample buffers, weights leave beside the weight
# bank's pins, and the rest enters in the gap between the bottom-row banks.
# Each range stops a few microns inside the memory's edge, so that no pin shape
# reaches past it.
set inset 2.0
lassign [memory_box u_smp_buf0] - sample_y0
lassign [memory_box u_smp_buf1] - - - sample_y1
lassign [memory_box u_wgt_bank] - weight_y0 - weight_y1
lassign [memory_box u_cov_nn0] - - gap_x0
lassign [memory_box u_cov_nn1] gap_x1

set groups [dict create \
  sample [list left [expr {$sample_y0 + $inset}] [expr {$sample_y1 - $inset}] {smp_*}] \
  weight [list right [expr {$weight_y0 + $inset}] [expr {$weight_y1 - $inset}] {wgt_*}] \
  south [list bottom [expr {$gap_x0 + $halo}] [expr {$gap_x1 - $halo}] \
    {reg_* scan_* clk rst_n clk_reg rst_reg_n}]]

set grouped 0
dict for {group spec} $groups {
  lassign $spec edge begin end patterns
  set ports [get_ports $patterns]
  set grouped [expr {$grouped + [llength $ports]}]
  puts [format "%-7s %3d ports on %-6s %8.2f to %8.2f um" $group [llength $ports] $edge $begin $end]
  set_io_pin_constraint -pin_names $ports -region [format "%s:%.2f-%.2f" $edge $begin $end]
}

set total [llength [get_ports *]]
if {$grouped != $total} {
  error "$grouped of $total ports belong to an interface"
}

# Place the pins
# The pins are frozen with the outline: each signal pin goes exactly where
# the released abstract has it, read from the description of that abstract.
# Without the description the pins are placed in their ranges.
if {$::env(PIN_DESCRIPTION) eq ""} {
  place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 10
} else {
  source [file join [file dirname [info script]] abstract.tcl]
  set released [read_description $::env(PIN_DESCRIPTION)]
  set placed 0
  dict for {name items} [dict get $released pins] {
    set shapes [lsearch -all -inline -index 1 $items RECT]
    if {[lsearch -exact $items {USE SIGNAL}] < 0 || [llength $shapes] != 1} {
      continue
    }
    lassign [lindex $shapes 0] layer - x0 y0 x1 y1
    if {[get_ports -quiet $name] eq ""} {
      error "the released pin $name is not a port of the design"
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -force_to_die_boundary
    incr placed
  }
  if {$placed != $total} {
    error "the released abstract places $placed of the design's $total ports"
  }
  puts "Placed $placed pins where the released abstract has them"
}

write_db $::env(FLOW_TO).odb
write_def $::env(FLOW_TO).def
