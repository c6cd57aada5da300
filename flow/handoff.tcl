# Hand-off views of the routed block

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set out_dir $::env(HANDOFF_DIR)

# Write the abstract
# Each layer in use is blocked over the whole die, notch included.
set lef_file $out_dir/mwf_engine.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# Give TopMetal2 only the layout's own obstructions
# The notch's obstruction alone puts TopMetal2 among the layers in use, and
# the whole die would then be closed to the SoC's grid on it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_rects {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "TopMetal2"} {
    append top_rects [format "     RECT  %g %g %g %g ;\n" \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
if {$top_rects eq ""} {
  error "the layout has no TopMetal2 obstruction"
}
set file [open $lef_file]
set lef [read $file]
close $file
if {![regsub {(\n    LAYER TopMetal2 ;\n)     RECT [^\n]*\n} $lef "\\1$top_rects" lef]} {
  error "no TopMetal2 obstruction in $lef_file"
}
set file [open $lef_file w]
puts -nonewline $file $lef
close $file
puts "Kept [llength [split [string trim $top_rects] \n]] TopMetal2 obstructions of the layout"

# Write the netlist
write_verilog -remove_cells $::env(FILL_CELLS) $out_dir/mwf_engine.v

# Extract the parasitics
# The kit's rules hold one model, so the slow and the fast file carry the
# same resistance and capacitance.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out_dir/mwf_engine_slow.spef
file copy -force $out_dir/mwf_engine_slow.spef $out_dir/mwf_engine_fast.spef
read_spef $out_dir/mwf_engine_slow.spef

# Write the constraints of each mode
# The port delays keep the reference pins that the budgets were set against,
# the clock pins of registers inside the block.
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach cell $sram_cells {
  lappend slow_libs $sram_dir/lib/${cell}_slow_1p08V_125C.lib
}
set_mode func
set_mode shift
define_scene slow -mode func -liberty $slow_libs
define_scene slow_shift -mode shift -liberty $slow_libs
foreach mode {func shift} {
  set ::env(TIMING_MODE) $mode
  read_sdc -mode $mode $::env(FLOW_SDC)
  write_sdc -mode $mode -digits 4 $out_dir/mwf_engine_$mode.sdc
  puts "Wrote the $mode constraints"
}
