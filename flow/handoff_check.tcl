# Hand-off view checks

set view_dir $::env(HANDOFF_DIR)
set failures 0

# Record a check
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}

# Read a whole view
proc read_view {name} {
  set path $::view_dir/$name
  if {![file exists $path] || [file size $path] == 0} {
    puts "FAIL  $path is missing or empty"
    exit 1
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Say whether a rectangle covers another
proc covers {outer inner} {
  lassign $outer x0 y0 x1 y1
  lassign $inner u0 v0 u1 v1
  expr {$x0 <= $u0 && $y0 <= $v0 && $x1 >= $u1 && $y1 >= $v1}
}

# Read the die and the notch of the layout
puts "Reading the outline of $::env(HANDOFF_DEF)"
set file [open $::env(HANDOFF_DEF)]
set die {}
set notch {}
while {[gets $file line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
    continue
  }
  if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}]
  }
  if {[regexp {^\s*- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
    set notch [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}]
  }
  if {[string match "END BLOCKAGES*" $line] || [string match "NETS *" $line]} {
    break
  }
}
close $file
if {$die eq "" || $notch eq ""} {
  puts "FAIL  no die area or notch blockage in $::env(HANDOFF_DEF)"
  exit 1
}
lassign $die -> -> width height
puts "  die $width by $height um, notch [join $notch { }]"

# Read the netlist's ports
puts "Checking the netlist"
set netlist [read_view mwf_engine.v]
set ports [dict create]
foreach {-> direction msb lsb name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $netlist] {
  if {$msb eq ""} {
    dict set ports $name $direction
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    dict set ports "$name\[$bit\]" $direction
  }
}
check {[dict size $ports] > 0} "[dict size $ports] port bits"
foreach name {scan_en scan_mode scan_in[0] scan_in[8] scan_out[0] scan_out[8]} {
  check {[dict exists $ports $name]} "scan port $name"
}
set scan_flops [llength [regexp -all -inline -line {^\s*sg13g2_sdf\w+\s} $netlist]]
set memories [llength [regexp -all -inline -line {^\s*RM_IHPSG13_\w+\s} $netlist]]
set fill [llength [regexp -all -inline -line {^\s*sg13g2_fill_\d+\s} $netlist]]
check {$scan_flops > 0} "$scan_flops scan flops"
check {$memories == 8} "$memories memories"
check {$fill == 0} "$fill fill cells"
unset netlist

# Check the abstract
puts "Checking the abstract LEF"
set pin_use [dict create]
set pin_rects [dict create]
set obstructions [dict create]
set size {}
set section ""
set pin ""
foreach line [split [read_view mwf_engine.lef] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      set size [list [lindex $words 1] [lindex $words 3]]
    }
    PIN {
      set section pin
      set pin [lindex $words 1]
      dict set pin_use $pin ""
      dict set pin_rects $pin {}
    }
    OBS {
      set section obs
    }
    USE {
      if {$section eq "pin"} {
        dict set pin_use $pin [lindex $words 1]
      }
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      set rect [lrange $words 1 4]
      if {$section eq "pin"} {
        dict lappend pin_rects $pin [list $layer $rect]
      } elseif {$section eq "obs"} {
        dict lappend obstructions $layer $rect
      }
    }
    END {
      if {[lindex $words 1] in [list $pin mwf_engine]} {
        set section ""
      }
    }
  }
}
if {$size eq "" || [dict size $pin_use] == 0 || [dict size $obstructions] == 0} {
  puts "FAIL  the LEF has no SIZE, PIN or OBS section"
  exit 1
}
check {abs([lindex $size 0] - $width) < 0.001 && abs([lindex $size 1] - $height) < 0.001} \
  "size [join $size { by }] um against the die"

# Check that each signal pin lies on its edge
set on_edge 0
set signal_pins 0
dict for {pin use} $pin_use {
  if {$use ne "SIGNAL"} {
    continue
  }
  set expected south
  if {[string match smp_* $pin]} {
    set expected west
  } elseif {[string match wgt_* $pin]} {
    set expected east
  }
  incr signal_pins
  set good [expr {[llength [dict get $pin_rects $pin]] > 0}]
  foreach shape [dict get $pin_rects $pin] {
    lassign [lindex $shape 1] x0 y0 x1 y1
    set edge [expr {$x0 == 0 ? "west" : $x1 == $width ? "east" : $y0 == 0 ? "south" : $y1 == $height ? "north" : "inside"}]
    if {$edge ne $expected || ![dict exists $ports $pin]} {
      set good 0
    }
  }
  if {$good} {
    incr on_edge
  } else {
    check 0 "pin $pin on the $expected edge"
  }
}
check {$signal_pins == [dict size $ports] && $on_edge == $signal_pins} \
  "$on_edge of $signal_pins signal pins on their edges, [dict size $ports] ports in the netlist"

# Check the supply pins
foreach {supply use} {VDD POWER VSS GROUND} {
  set shapes [expr {[dict exists $pin_rects $supply] ? [dict get $pin_rects $supply] : {}}]
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  set count [llength $shapes]
  check {$count > 0 && $layers eq "TopMetal1" && [dict exists $pin_use $supply] && [dict get $pin_use $supply] eq $use} \
    "$supply: $count shapes on [join $layers { }]"
}

# Check the obstructions
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set over_die 0
  set over_notch 0
  foreach rect $rects {
    set over_die [expr {$over_die || [covers $rect $die]}]
    set over_notch [expr {$over_notch || [covers $rect $notch]}]
  }
  if {$layer eq "TopMetal2"} {
    check {$over_notch && !$over_die} "$layer blocked over the notch only"
  } else {
    check {$over_die} "$layer blocked over the die, notch included"
  }
}

# Check the timing models
puts "Checking the timing models"
set clock_to_output [dict create]
foreach corner {slow fast} {
  set text [read_view mwf_engine_$corner.lib]
  read_liberty $view_dir/mwf_engine_$corner.lib
  set cell [get_lib_cells -quiet mwf_engine_$corner/mwf_engine]
  if {$cell eq ""} {
    puts "FAIL  no cell mwf_engine in mwf_engine_$corner.lib"
    exit 1
  }
  set names [lmap pin [get_lib_pins mwf_engine_$corner/mwf_engine/*] {get_name $pin}]
  set missing [lmap name [dict keys $ports] {expr {$name in $names ? [continue] : $name}}]
  check {[llength $missing] == 0} "$corner: every port of the netlist, [llength $missing] missing"
  set roles {}
  foreach arcs [[lindex $cell 0] timing_arc_sets] {
    if {[$arcs from] ne "NULL" && [[$arcs from] name] eq "clk" && [[$arcs to] name] eq "wgt_rdata\[0\]"} {
      lappend roles [$arcs role]
    }
  }
  check {"Reg Clk to Q" in $roles} "$corner: clock-to-output arc from clk to wgt_rdata\[0\]"

  # Take the late delay at the smallest slew and load
  # The early arcs are the groups with an sdf_cond.
  set at [string first "pin(\"wgt_rdata\[0\]\")" $text]
  set delay ""
  regexp -start [expr {max($at, 0)}] {related_pin : "clk";\s*timing_type : rising_edge;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} \
    $text -> delay
  check {$at >= 0 && $delay ne ""} "$corner: clk to wgt_rdata\[0\] takes $delay ns, late, at the smallest slew and load"
  dict set clock_to_output $corner $delay
}
check {[dict get $clock_to_output fast] ne "" && [dict get $clock_to_output slow] ne ""
  && [dict get $clock_to_output fast] < [dict get $clock_to_output slow]} \
  "the fast clock-to-output is below the slow one"

# Check the parasitics
puts "Checking the parasitics"
foreach corner {slow fast} {
  set file [open $view_dir/mwf_engine_$corner.spef]
  set header [read $file 4000]
  close $file
  set nets [exec grep -c {^\*D_NET} $view_dir/mwf_engine_$corner.spef]
  check {[string match {*DESIGN "mwf_engine"*} $header] && $nets > 0} "$corner: $nets nets"
}

# Check the constraints
puts "Checking the constraints"
foreach {mode case} {func 0 shift 1} {
  set text [read_view mwf_engine_$mode.sdc]
  set clocks [regexp -all -inline {create_clock -name (\w+)} $text]
  set held [regexp -all -line "^set_case_analysis $case \[^\n\]*scan_mode" $text]
  set delays [regexp -all -line {^set_(input|output)_delay} $text]
  check {"clk" in $clocks && "clk_reg" in $clocks && $held == 1 && $delays > 0} \
    "$mode: clocks clk and clk_reg, scan_mode at $case, $delays port delays"
}

# Check the layout copy
puts "Checking the layout"
set gds $view_dir/mwf_engine.gds
check {[file exists $gds] && ![catch {exec cmp -s $gds $::env(HANDOFF_GDS)}]} \
  "mwf_engine.gds equals $::env(HANDOFF_GDS)"

if {$failures > 0} {
  puts "Hand-off views: $failures checks failed"
  exit 1
}
puts "Hand-off views: all checks passed"
