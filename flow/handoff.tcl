# Hand-off views of the routed block

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set out_dir $::env(HANDOFF_DIR)

# Find the L from the die and the notch's blockage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notches {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lappend notches $box
  }
}
if {[llength $notches] != 1} {
  error "found [llength $notches] blockages at the die's northeast corner, expected the notch"
}
set notch [lindex $notches 0]
if {[$notch xMin] <= [$die xMin] || [$notch yMin] <= [$die yMin]} {
  error "the notch's blockage covers a whole side of the die"
}

# Give a database length in microns
proc microns {value} {
  string trimright [string trimright [format %.3f [expr {double($value) / $::dbu}]] 0] .
}
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $value}] die_x0 die_y0 die_x1 die_y1
lassign [lmap value [list [$notch xMin] [$notch yMin]] {microns $value}] notch_x notch_y
puts "Die $die_x0 $die_y0 $die_x1 $die_y1 um, notch from $notch_x $notch_y um"

# Check that the layout leaves the notch empty
proc in_notch {box} {
  expr {[$box xMin] < [$::notch xMax] && [$box xMax] > [$::notch xMin]
    && [$box yMin] < [$::notch yMax] && [$box yMax] > [$::notch yMin]}
}
set inside {}
foreach inst [$block getInsts] {
  if {[in_notch [$inst getBBox]]} {
    lappend inside "cell [$inst getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_notch $box]} {
        lappend inside "pin [$bterm getName]"
      }
    }
  }
}
set shape [odb::dbShape]
set wire_shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch $box]} {
        lappend inside "supply shape of [$net getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || ![in_notch [$wire getBBox]]} {
    continue
  }
  $wire_shapes begin $wire
  while {[$wire_shapes next $shape]} {
    if {[in_notch [$shape getBox]]} {
      lappend inside "wire of [$net getName]"
    }
  }
}
if {[llength $inside] > 0} {
  error "[llength $inside] shapes lie in the notch, [lindex $inside 0] among them"
}
puts "No cell, pin, wire or supply shape lies in the notch"

# Drop the notch's own obstructions
# They keep the router out of the notch, but in the abstract they would put
# TopMetal2 among the layers in use.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == [$notch xMin] && [$box yMin] == [$notch yMin]
      && [$box xMax] == [$notch xMax] && [$box yMax] == [$notch yMax]} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Write the abstract
set lef_file $out_dir/mwf_engine.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# Block each layer in use over the L only
# The tool blocks each layer over the whole die. Its obstructions are replaced
# by the L's two arms and an OVERLAP outline, which leaves the notch to the
# codec on every layer and TopMetal2 to the SoC.
set file [open $lef_file]
set lef [read $file]
close $file
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $lef section]} {
  error "no OBS section in $lef_file"
}
set layers {}
set corners [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach {-> layer rect} [regexp -all -inline {LAYER (\S+) ;\s+RECT ([^;]*);} [string range $lef {*}$section]] {
  foreach value $rect corner $corners {
    if {$value eq "" || abs($value * $dbu - $corner) > 0.5} {
      error "the tool's $layer obstruction in $lef_file is not the die"
    }
  }
  lappend layers $layer
}
if {[llength $layers] == 0 || [llength $layers] != [regexp -all {LAYER } [string range $lef {*}$section]]} {
  error "expected one die-sized obstruction on each layer in use in $lef_file"
}
if {"TopMetal2" in $layers} {
  error "the layout has shapes on TopMetal2, which the SoC owns"
}
set obstructions "\n  OBS\n    LAYER OVERLAP ;\n"
append obstructions "     POLYGON  $die_x0 $die_y0 $die_x1 $die_y0 $die_x1 $notch_y $notch_x $notch_y $notch_x $die_y1 $die_x0 $die_y1 ;\n"
foreach layer $layers {
  append obstructions "    LAYER $layer ;\n"
  append obstructions "     RECT  $die_x0 $die_y0 $die_x1 $notch_y ;\n"
  append obstructions "     RECT  $die_x0 $notch_y $notch_x $die_y1 ;\n"
}
append obstructions "  END\n"
set lef [string replace $lef {*}$section $obstructions]
set file [open $lef_file w]
puts -nonewline $file $lef
close $file
puts "Blocked [join $layers {, }] over the L, with its outline on OVERLAP"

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
# The port delays count from the clock pins of the registers that the listed
# release's budgets were set against, which the constraints take from
# handoff_reference_pins in place of the registers nearest the mean arrival.
set handoff_reference_pins [dict create]
set file [open $::env(HANDOFF_REFERENCE_PINS)]
foreach item [split [read $file] \n] {
  if {![string match #* $item] && [string trim $item] ne ""} {
    dict set handoff_reference_pins {*}$item
  }
}
close $file
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach cell $sram_cells {
  lappend slow_libs $sram_dir/lib/${cell}_slow_1p08V_125C.lib
}
set_mode func
set_mode shift
define_scene slow -mode func -liberty $slow_libs
define_scene slow_shift -mode shift -liberty $slow_libs
# The clocks are propagated here, since the constraints propagate them only
# where they look up the registers nearest the mean arrival.
foreach mode {func shift} {
  set ::env(TIMING_MODE) $mode
  set_mode $mode
  read_sdc -mode $mode $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -mode $mode -digits 4 $out_dir/mwf_engine_$mode.sdc
  puts "Wrote the $mode constraints"
}
