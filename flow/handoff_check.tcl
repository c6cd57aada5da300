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

# List the corner points of a RECT or POLYGON shape
proc shape_points {shape} {
  lrange $shape 1 end
}

# Say whether a shape covers a point
# Points on an edge are never asked about, so the edge rule doesn't matter.
proc shape_covers {shape x y} {
  set points [shape_points $shape]
  if {[lindex $shape 0] eq "RECT"} {
    lassign $points x0 y0 x1 y1
    return [expr {$x > min($x0, $x1) && $x < max($x0, $x1) && $y > min($y0, $y1) && $y < max($y0, $y1)}]
  }
  set inside 0
  set count [expr {[llength $points] / 2}]
  for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
    lassign [lrange $points [expr {2 * $i}] [expr {2 * $i + 1}]] xi yi
    lassign [lrange $points [expr {2 * $j}] [expr {2 * $j + 1}]] xj yj
    if {($yi > $y) != ($yj > $y) && $x < ($xj - $xi) * ($y - $yi) / ($yj - $yi) + $xi} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# Measure the area of a box that a set of shapes covers
# The box is cut at every corner of the shapes inside it, and each piece is
# tested at its middle.
proc covered_area {shapes box} {
  lassign $box x0 y0 x1 y1
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach shape $shapes {
    foreach {x y} [shape_points $shape] {
      if {$x > $x0 && $x < $x1} {
        lappend xs $x
      }
      if {$y > $y0 && $y < $y1} {
        lappend ys $y
      }
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set left [lindex $xs $i-1]
    set right [lindex $xs $i]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set bottom [lindex $ys $j-1]
      set top [lindex $ys $j]
      foreach shape $shapes {
        if {[shape_covers $shape [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]} {
          set area [expr {$area + ($right - $left) * ($top - $bottom)}]
          break
        }
      }
    }
  }
  return $area
}

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  expr {($x1 - $x0) * ($y1 - $y0)}
}

# Say whether shapes cover the L exactly and nothing outside it
proc covers_l {shapes} {
  set open 0.0
  foreach arm [list $::south_arm $::west_arm] {
    set open [expr {$open + [box_area $arm] - [covered_area $shapes $arm]}]
  }
  set outside [covered_area $shapes $::notch]
  lassign $::die x0 y0 x1 y1
  foreach shape $shapes {
    foreach {x y} [shape_points $shape] {
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        set outside inf
      }
    }
  }
  list $open $outside
}

# Read the die and the notch of the layout
puts "Reading the outline of $::env(HANDOFF_DEF)"
set file [open $::env(HANDOFF_DEF)]
set die {}
set blockages {}
while {[gets $file line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
    continue
  }
  if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}]
  }
  if {[regexp {^\s*- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
    lappend blockages [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}]
  }
  if {[string match "END BLOCKAGES*" $line] || [string match "NETS *" $line]} {
    break
  }
}
close $file
if {$die eq "" || [llength $blockages] != 1} {
  puts "FAIL  no die area or not one notch blockage in $::env(HANDOFF_DEF)"
  exit 1
}
set notch [lindex $blockages 0]
lassign $die -> -> width height
lassign $notch notch_x notch_y notch_x1 notch_y1
check {[lindex $die 0] == 0 && [lindex $die 1] == 0 && $notch_x > 0 && $notch_y > 0
  && $notch_x1 == $width && $notch_y1 == $height} \
  "die $width by $height um, notch [join $notch { }] at its northeast corner"
set south_arm [list 0.0 0.0 $width $notch_y]
set west_arm [list 0.0 $notch_y $notch_x $height]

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

# Read the abstract
puts "Checking the abstract LEF"
set pin_use [dict create]
set pin_rects [dict create]
set shapes [dict create]
set obstructions [dict create]
set size {}
set section ""
set pin ""
set statement ""
foreach line [split [read_view mwf_engine.lef] \n] {
  append statement " $line"
  set words [regexp -all -inline {\S+} $statement]
  if {[lindex $words 0] in {RECT POLYGON} && [lindex $words end] ne ";"} {
    continue
  }
  set statement ""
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
    RECT -
    POLYGON {
      set shape [lrange $words 0 end-1]
      if {$section eq "pin"} {
        dict lappend pin_rects $pin [list $layer [lrange $shape 1 4]]
        dict lappend shapes $layer $shape
      } elseif {$section eq "obs"} {
        dict lappend obstructions $layer $shape
        dict lappend shapes $layer $shape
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
  set supply_shapes [expr {[dict exists $pin_rects $supply] ? [dict get $pin_rects $supply] : {}}]
  set layers [lsort -unique [lmap shape $supply_shapes {lindex $shape 0}]]
  set count [llength $supply_shapes]
  check {$count > 0 && $layers eq "TopMetal1" && [dict exists $pin_use $supply] && [dict get $pin_use $supply] eq $use} \
    "$supply: $count shapes on [join $layers { }]"
}

# Check the outline on the overlap layer
set outline [expr {[dict exists $obstructions OVERLAP] ? [dict get $obstructions OVERLAP] : {}}]
lassign [covers_l $outline] open outside
check {[llength $outline] > 0 && $open < 1e-3 && $outside < 1e-3} \
  "OVERLAP outline equals the L: [llength $outline] shapes, [format %.3f $open] um2 of the L left out, [format %.3f $outside] um2 beyond it"

# Check the obstructions of each layer in use
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  lassign [covers_l $rects] open outside
  check {[llength $rects] > 0 && $open < 1e-3 && $outside < 1e-3} \
    "$layer blocked over the L: [format %.3f $open] um2 of the L open, [format %.3f $outside] um2 blocked beyond it"
}

# Check that the notch is free on every layer
# Pins count as well as obstructions.
set free_layers {}
dict for {layer layer_shapes} $shapes {
  set area [covered_area $layer_shapes $notch]
  if {$area > 1e-3} {
    check 0 "$layer free in the notch: [format %.3f $area] um2 taken"
  } else {
    lappend free_layers $layer
  }
}
check {[llength $free_layers] == [dict size $shapes]} \
  "the notch free on [llength $free_layers] of the abstract's [dict size $shapes] layers ([join [lsort $free_layers] {, }])"

# Check that TopMetal2 is left to the SoC
set taken [expr {[dict exists $shapes TopMetal2] ? [llength [dict get $shapes TopMetal2]] : 0}]
check {$taken == 0} "TopMetal2 free over the whole block: $taken shapes"

# Compare the abstract with the released one
# The SoC places the block by this abstract, so the pins, the outline and the
# obstructions must not move. The released abstract is kept as a committed
# description.
source [file join [file dirname [info script]] abstract.tcl]
if {![info exists ::env(HANDOFF_REFERENCE)] || $::env(HANDOFF_REFERENCE) eq ""} {
  puts "FAIL  no released abstract given in HANDOFF_REFERENCE"
  exit 1
}
puts "Comparing the abstract with $::env(HANDOFF_REFERENCE)"
set reference [read_description $::env(HANDOFF_REFERENCE)]
set abstract [read_abstract $view_dir/mwf_engine.lef]
foreach key {SIZE ORIGIN FOREIGN} {
  check {[dict get $abstract $key] eq [dict get $reference $key]} \
    "$key [dict get $abstract $key], reference [dict get $reference $key]"
}
set reference_pins [dict get $reference pins]
set abstract_pins [dict get $abstract pins]
set names [lsort -unique [list {*}[dict keys $reference_pins] {*}[dict keys $abstract_pins]]]
set differing {}
foreach name $names {
  if {![dict exists $reference_pins $name] || ![dict exists $abstract_pins $name]
      || [dict get $reference_pins $name] ne [dict get $abstract_pins $name]} {
    lappend differing $name
  }
}
check {[dict size $abstract_pins] > 0 && [llength $differing] == 0} \
  "[dict size $abstract_pins] pins against the reference's [dict size $reference_pins], [llength $differing] differ in name, direction, use, layer or shape"
foreach name [lrange $differing 0 4] {
  foreach {label view} [list reference $reference_pins abstract $abstract_pins] {
    set items [expr {[dict exists $view $name] ? [dict get $view $name] : "missing"}]
    puts "        $name in the $label: [lrange $items 0 5]"
  }
}
set reference_obstructions [dict get $reference obstructions]
set abstract_obstructions [dict get $abstract obstructions]
set extra [lmap shape $abstract_obstructions {expr {$shape in $reference_obstructions ? [continue] : $shape}}]
set lost [lmap shape $reference_obstructions {expr {$shape in $abstract_obstructions ? [continue] : $shape}}]
check {[llength $abstract_obstructions] > 0 && $abstract_obstructions eq $reference_obstructions} \
  "[llength $abstract_obstructions] obstruction shapes against the reference's [llength $reference_obstructions], [llength $extra] new and [llength $lost] missing"
foreach shape [lrange $extra 0 2] {
  puts "        new: $shape"
}
foreach shape [lrange $lost 0 2] {
  puts "        missing: $shape"
}

# Read the constraints' load on each output
proc read_loads {mode} {
  set loads [dict create]
  foreach {-> load names} [regexp -all -inline -line \
      {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]*)\}\]} [read_view mwf_engine_$mode.sdc]] {
    foreach name $names {
      dict set loads $name $load
    }
  }
  return $loads
}

# Read a model's templates and the first table of each timing group
# The early groups are those with an sdf_cond.
proc read_model {name} {
  set templates [dict create]
  set capacitances [dict create]
  set arcs {}
  set group ""
  set pin ""
  set arc {}
  set values ""
  foreach line [split [read_view $name] \n] {
    if {$values ne ""} {
      append values $line
      if {[string match *)\;* $line]} {
        dict set arc rows [lmap row [regexp -all -inline {"[^"]*"} $values] {split [string trim $row \"] ,}]
        set values ""
      }
      continue
    }
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> group]} {
      continue
    }
    if {$group ne "" && [regexp {^\s*(variable_\d|index_\d)\s*(?::\s*(\w+)|\("([^"]*)"\))} $line -> key word list]} {
      dict set templates $group $key [expr {$word ne "" ? $word : [split $list ,]}]
      continue
    }
    if {[regexp {^\s*(pin|bus|cell)\("?([^")]*)"?\)} $line -> kind name]} {
      set group ""
      set pin [expr {$kind eq "pin" ? $name : ""}]
    }
    if {[regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance] && $pin ne ""
        && ![dict exists $capacitances $pin]} {
      dict set capacitances $pin $capacitance
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      if {[dict size $arc] > 0} {
        lappend arcs $arc
      }
      set arc [dict create pin $pin related "" type "" early 0]
    }
    if {[dict size $arc] == 0} {
      continue
    }
    if {[regexp {related_pin : "([^"]*)"} $line -> related]} {
      dict set arc related $related
    } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
      dict set arc type $type
    } elseif {[string match "*sdf_cond :*" $line]} {
      dict set arc early 1
    } elseif {[regexp {^\s*(cell_rise|rise_constraint)\((\w+)\)} $line -> table template]
        && ![dict exists $arc template]} {
      dict set arc template $template
      set values " "
    }
  }
  if {[dict size $arc] > 0} {
    lappend arcs $arc
  }
  list $templates $capacitances $arcs
}

# Interpolate a row of a table, straight on beyond its ends
proc interpolate {points values x} {
  set last [expr {[llength $points] - 1}]
  if {$last == 0} {
    return [lindex $values 0]
  }
  set i 1
  while {$i < $last && $x > [lindex $points $i]} {
    incr i
  }
  set x0 [lindex $points $i-1]
  set x1 [lindex $points $i]
  set y0 [lindex $values $i-1]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Look up an arc's table at an input slew and an output load
proc arc_delay {templates arc slew {load 0.0}} {
  set template [dict get $templates [dict get $arc template]]
  set rows [dict get $arc rows]
  if {![dict exists $template index_2]} {
    return [interpolate [dict get $template index_1] [lindex $rows 0] $slew]
  }
  if {[dict get $template variable_1] ne "input_net_transition"
      || [dict get $template variable_2] ne "total_output_net_capacitance"} {
    error "unexpected template [dict get $arc template]"
  }
  set column [lmap row $rows {interpolate [dict get $template index_2] $row $load}]
  interpolate [dict get $template index_1] $column $slew
}

# Find the arcs of a pin of a given type
proc find_arcs {arcs pin related type {early 0}} {
  lmap arc $arcs {
    expr {[dict get $arc pin] eq $pin && [dict get $arc related] eq $related
      && [dict get $arc type] eq $type && [dict get $arc early] == $early ? $arc : [continue]}
  }
}

# Read a session's figures of the routed block
proc read_figures {mode corner} {
  set figures [dict create]
  foreach line [split [read_view work/model_${mode}_$corner.figures] \n] {
    switch -- [lindex $line 0] {
      output {
        dict set figures output [lindex $line 1] [lindex $line 2] [lindex $line 3]
      }
      latency {
        dict set figures latency [lindex $line 1] [lindex $line 2] [lrange $line 3 4]
      }
      "" {}
      default {
        puts "FAIL  unparsed line in work/model_${mode}_$corner.figures: $line"
        exit 1
      }
    }
  }
  foreach key {output latency} {
    if {![dict exists $figures $key]} {
      puts "FAIL  no $key figures in work/model_${mode}_$corner.figures"
      exit 1
    }
  }
  return $figures
}

# Check the timing models
# Each clock-to-output arc of a model, looked up at no clock slew and the
# constraints' load, must give the routed block's own clock-to-output at that
# corner, taken without derates in the model's session. The load of a model's
# table counts the output pin's own capacitance too. Interpolating between
# the table's loads is off by up to about 5 ps at small loads, so 10 ps are
# allowed.
puts "Checking the timing models"
# Silence the reader's comparison of one cell's arcs across the four models,
# which differ by mode.
suppress_msg 1111
set known_paths {
  func {clk wgt_rdata[0] clk_reg reg_ack}
  shift {clk scan_out[0] clk_reg scan_out[8]}
}
set known [dict create]
set insertion [dict create]
foreach mode {func shift} {
  set loads [read_loads $mode]
  foreach corner {slow fast} {
    set name mwf_engine_${mode}_$corner
    set label "$mode $corner"
    read_view $name.lib
    read_liberty $view_dir/$name.lib
    set cell [get_lib_cells -quiet $name/mwf_engine]
    if {$cell eq ""} {
      puts "FAIL  no cell mwf_engine in $name.lib"
      exit 1
    }
    set names [lmap pin [get_lib_pins $name/mwf_engine/*] {get_name $pin}]
    set missing [lmap port [dict keys $ports] {expr {$port in $names ? [continue] : $port}}]
    check {[llength $missing] == 0} "$label: every port of the netlist, [llength $missing] missing"

    lassign [read_model $name.lib] templates capacitances arcs
    set figures [read_figures $mode $corner]

    # Compare every clock-to-output arc with the routed block
    set late_arcs [lmap arc $arcs {expr {[dict get $arc type] eq "rising_edge" && ![dict get $arc early] ? $arc : [continue]}}]
    set compared 0
    set worst 0.0
    set worst_port ""
    set unmatched {}
    dict for {port clocks} [dict get $figures output] {
      dict for {clock routed} $clocks {
        set found [find_arcs $arcs $port $clock rising_edge]
        if {[llength $found] != 1 || ![dict exists $loads $port] || ![dict exists $capacitances $port]} {
          lappend unmatched "$clock to $port"
          continue
        }
        set load [expr {[dict get $loads $port] + [dict get $capacitances $port]}]
        set delay [arc_delay $templates [lindex $found 0] 0.0 $load]
        incr compared
        if {abs($delay - $routed) >= abs($worst)} {
          set worst [expr {$delay - $routed}]
          set worst_port "$clock to $port"
        }
        dict set known $mode $corner $clock $port $delay
      }
    }
    check {[llength $unmatched] == 0 && $compared == [llength $late_arcs] && abs($worst) <= 0.010} \
      "$label: $compared of [llength $late_arcs] clock-to-output arcs within 10 ps of the routed block, worst [format %+.4f $worst] ns ($worst_port)"
    if {[llength $unmatched] > 0} {
      puts "        no model arc or load for [join [lrange $unmatched 0 4] {, }]"
    }
    foreach {clock port} [dict get $known_paths $mode] {
      set routed [expr {[dict exists $figures output $port $clock] ? [dict get $figures output $port $clock] : ""}]
      set delay [expr {[dict exists $known $mode $corner $clock $port] ? [dict get $known $mode $corner $clock $port] : ""}]
      check {$delay ne "" && $routed ne ""} \
        "$label: $clock to $port takes [format %.4f [expr {$delay eq "" ? 0 : $delay}]] ns in the model at the constraints' load, $routed ns routed"
    }

    # Check the scan ports in shift
    # Chains 0 to 7 shift on clk and chain 8 on clk_reg, as the constraints time them.
    if {$mode eq "shift"} {
      set untimed {}
      for {set chain 0} {$chain < 9} {incr chain} {
        set clock [expr {$chain < 8 ? "clk" : "clk_reg"}]
        foreach {port type} [list scan_in\[$chain\] setup_rising scan_in\[$chain\] hold_rising scan_out\[$chain\] rising_edge] {
          if {[llength [find_arcs $arcs $port $clock $type]] != 1} {
            lappend untimed "$port $type on $clock"
          }
        }
      }
      check {[llength $untimed] == 0} \
        "$label: scan_in\[8:0\] with setup and hold and scan_out\[8:0\] with clock-to-output on their shift clocks, [llength $untimed] missing"
      if {[llength $untimed] > 0} {
        puts "        missing [join [lrange $untimed 0 4] {, }]"
      }
    }

    # Compare the clock tree paths with the routed insertion delays
    foreach clock {clk clk_reg} {
      set tree {}
      foreach type {min_clock_tree_path max_clock_tree_path} {
        set found [find_arcs $arcs $clock "" $type]
        lappend tree [expr {[llength $found] == 1 ? [arc_delay $templates [lindex $found 0] 0.0] : ""}]
      }
      set nominal [expr {[dict exists $figures latency $clock nominal] ? [dict get $figures latency $clock nominal] : {}}]
      set derated [expr {[dict exists $figures latency $clock derated] ? [dict get $figures latency $clock derated] : {}}]
      set good [expr {[llength $nominal] == 2 && [llength $derated] == 2 && "" ni $tree}]
      foreach model $tree routed $nominal {
        set good [expr {$good && abs($model - $routed) <= 0.002}]
      }
      dict set insertion $clock $mode $corner [list {*}$nominal {*}$derated]
      set tree [lmap value $tree {if {$value eq ""} {string cat none} else {format %.4f $value}}]
      check {$good} "$label: $clock clock tree paths [join $tree { to }] ns, routed [join $nominal { to }] ns"
    }
  }
}
foreach mode {func shift} {
  foreach {clock port} [dict get $known_paths $mode] {
    set times [lmap corner {slow fast} {
      expr {[dict exists $known $mode $corner $clock $port] ? [dict get $known $mode $corner $clock $port] : 0}
    }]
    lassign $times slow fast
    check {$fast > 0 && $fast < $slow} \
      "$mode: $clock to $port faster at the fast corner, [format %.3f $fast] against [format %.3f $slow] ns"
  }
}

# Print the insertion delays for the SoC's clock tree
# Min is the earliest register or memory clock pin, max the latest, from the
# clock port with the routed parasitics.
puts "Clock insertion delay in ns, from the port to the register and memory clock pins"
puts [format "  %-6s %-8s %-6s %8s %8s %12s %12s" mode clock corner min max "min derated" "max derated"]
foreach mode {func shift} {
  foreach clock {clk clk_reg} {
    foreach corner {slow fast} {
      set figures [expr {[dict exists $insertion $clock $mode $corner] ? [dict get $insertion $clock $mode $corner] : {}}]
      if {[llength $figures] != 4} {
        check 0 "$mode $corner: insertion delay of $clock"
        continue
      }
      puts [format "  %-6s %-8s %-6s %8.4f %8.4f %12.4f %12.4f" $mode $clock $corner {*}$figures]
    }
  }
}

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

# Check the reference pins of the port budgets
# Every port delay of a mode and clock must count from the reference pin that
# the committed list names for them.
puts "Checking the reference pins against $::env(HANDOFF_REFERENCE_PINS)"
if {![file readable $::env(HANDOFF_REFERENCE_PINS)]} {
  puts "FAIL  can't read $::env(HANDOFF_REFERENCE_PINS)"
  exit 1
}
set file [open $::env(HANDOFF_REFERENCE_PINS)]
set references [dict create]
foreach line [split [read $file] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    puts "FAIL  unparsed line in $::env(HANDOFF_REFERENCE_PINS): $line"
    exit 1
  }
  dict set references {*}$line
}
close $file
foreach mode {func shift} {
  set found [dict create]
  set bare 0
  foreach line [regexp -all -inline -line {^set_(?:input|output)_delay .*$} [read_view mwf_engine_$mode.sdc]] {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict lappend found $clock $pin
    } else {
      incr bare
    }
  }
  foreach clock {clk clk_reg} {
    set expected [expr {[dict exists $references $mode $clock] ? [dict get $references $mode $clock] : "none"}]
    set pins [expr {[dict exists $found $clock] ? [lsort -unique [dict get $found $clock]] : {}}]
    set delays [expr {[dict exists $found $clock] ? [llength [dict get $found $clock]] : 0}]
    check {$delays > 0 && [llength $pins] == 1 && [lindex $pins 0] eq $expected} \
      "$mode: $delays port delays of $clock count from $expected, found [join $pins {, }]"
  }
  check {$bare == 0} "$mode: $bare port delays without a reference pin"
  set propagated [regexp -all -inline -line {^set_propagated_clock \[get_clocks \{(\S+)\}\]} [read_view mwf_engine_$mode.sdc]]
  set propagated [lsort [lmap {-> clock} $propagated {set clock}]]
  check {$propagated eq {clk clk_reg}} "$mode: propagated clocks [join $propagated {, }], expected clk and clk_reg"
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
