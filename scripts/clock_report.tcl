# Clock tree report

# A flow script that sets ::clock_report_library before sourcing this file gets
# the procs only. It times its own session, then calls clock_report::run with
# the report file, a word on its parasitics, the reference pin list and the
# release description, and gets 0, 1 for a failure or 3 for a figure off the
# release's, with no exit.
namespace eval clock_report {
  variable synchronizers {
    u_core_reset u_core_port_sync u_port_reset u_port_core_sync
    u_reg_file.u_request_sync u_reg_port.u_answer_sync
  }
  variable sync_bound 0.1
  variable port_groups {
    smp clk {smp_valid smp_data* smp_bin* smp_frame_start smp_voice} {smp_ready}
    wgt clk {wgt_ren wgt_addr*} {wgt_ready wgt_rvalid wgt_rdata* wgt_update}
    reg clk_reg {reg_req reg_we reg_addr* reg_wdata*} {reg_ack reg_rdata*}
  }
  variable group_tolerance 0.05
  variable scenes {slow fast}
  variable lines {}
  variable layout ""
}

# Record a report line
proc clock_report::line {text} {
  variable lines
  lappend lines $text
  puts $text
}

proc clock_report::progress {text} {
  puts "clock_report: $text"
}

# Read the late rising arrival at a pin in one scene
proc clock_report::arrival {pin scene} {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] is reached by [llength $clocks] clocks ([join $clocks {, }]), expected one"
  }
  set clock [lindex $clocks 0]
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $text -> late]} {
    error "no rising arrival of $clock at [get_full_name $pin] in scene $scene"
  }
  return $late
}

proc clock_report::arrivals {pin} {
  variable scenes
  lmap scene $scenes {arrival $pin $scene}
}

# Say whether a cell passes the clock on unchanged
proc clock_report::is_repeater {inst} {
  set cell [get_cells [$inst getName]]
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]
    || [string match sg13g2_dly* [[$inst getMaster] getName]]}
}

# Find a cell's kind as a clock sink
proc clock_report::sink_kind {inst} {
  if {[[$inst getMaster] isBlock]} {
    return memory
  }
  set cell [get_cells [$inst getName]]
  if {[get_property $cell is_clock_gate]} {
    return gate
  }
  if {[get_property $cell is_sequential]} {
    return flop
  }
  return other
}

# Trace the trunk from the clock port to its first sinks
# Returns a dict of nets, buffers (instances), sinks (kind, pin) and the
# driving buffer of each net, which is empty for the port's net.
proc clock_report::trace_trunk {{port clk}} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on the port $port"
  }
  set queue [list [list [$bterm getNet] ""]]
  set nets {}
  set buffers {}
  set sinks {}
  set drivers [dict create]
  set inputs [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net driver
    set queue [lrange $queue 1 end]
    lappend nets $net
    dict set drivers $net $driver
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [is_repeater $inst]} {
        lappend buffers $inst
        dict set inputs $inst $net
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $inst]
          }
        }
      } else {
        lappend sinks [list [sink_kind $inst] $iterm]
      }
    }
  }
  dict create nets $nets buffers $buffers sinks $sinks drivers $drivers inputs $inputs
}

# Tell a padding buffer from a distribution buffer
# A buffer pads when its loads could move onto its input net without a wire
# longer than the reach from its input pin and without taking that net past
# the fanout of 8 that the tree keeps. Otherwise it carries distance or load.
proc clock_report::buffer_role {trunk inst {reach 50.0} {fanout 8}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set input [dict get $trunk inputs $inst]
  set loads -1
  foreach iterm [$input getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
      if {[$iterm getInst] eq $inst} {
        lassign [$iterm getAvgXY] found x0 y0
      }
    }
  }
  set far 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
        lassign [$iterm getAvgXY] found x y
        set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
      }
    }
  }
  expr {$far < $reach * $dbu && $loads <= $fanout ? "padding" : "distribution"}
}

# List the buffers from the port to a trunk net, first one first
proc clock_report::path_buffers {trunk net} {
  set path {}
  while {[set driver [dict get $trunk drivers $net]] ne ""} {
    set path [linsert $path 0 $driver]
    set net [dict get $trunk inputs $driver]
  }
  return $path
}

# Give a pin's full name for the timer
proc clock_report::iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Measure a net's half perimeter in microns
proc clock_report::half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
    + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}
}

# Count the trunk nets that carry routing
proc clock_report::routed_nets {nets} {
  set routed 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  return $routed
}

# Report the trunk
proc clock_report::report_trunk {} {
  set trunk [trace_trunk]
  set nets [dict get $trunk nets]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  line "trunk nets [llength $nets]"

  # Sum the routed wire or estimate it
  set routed [routed_nets $nets]
  set wire 0.0
  set estimate 0.0
  foreach net $nets {
    set estimate [expr {$estimate + [half_perimeter $net]}]
    if {[$net getWire] ne "NULL"} {
      set wire [expr {$wire + double([[$net getWire] getLength]) / $dbu}]
    }
  }
  if {$routed == [llength $nets]} {
    line [format "trunk wire %.1f um routed" $wire]
  } elseif {$routed == 0} {
    line [format "trunk wire %.1f um half-perimeter estimate, no routing on the trunk" $estimate]
  } else {
    line [format "trunk wire %.1f um routed on %d of %d nets, half-perimeter estimate %.1f um of all nets" \
      $wire $routed [llength $nets] $estimate]
  }

  # Count the buffers by cell
  set cells [dict create]
  foreach inst [dict get $trunk buffers] {
    dict incr cells [[$inst getMaster] getName]
  }
  line "trunk buffers [llength [dict get $trunk buffers]]"
  foreach cell [lsort -dictionary [dict keys $cells]] {
    line "trunk buffer $cell [dict get $cells $cell]"
  }

  # Count the sinks by kind
  set kinds [dict create gate 0 flop 0 memory 0 other 0]
  foreach sink [dict get $trunk sinks] {
    dict incr kinds [lindex $sink 0]
  }
  line "trunk sinks gates [dict get $kinds gate] flops [dict get $kinds flop] memories [dict get $kinds memory] other [dict get $kinds other]"
  foreach sink [dict get $trunk sinks] {
    if {[lindex $sink 0] eq "other"} {
      line "trunk other sink [iterm_name [lindex $sink 1]]"
    }
  }
  return $trunk
}

# Collect the register clock pins below a gate
proc clock_report::gated_registers {gate} {
  set pins {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [expr {[[$inst getMaster] isBlock] ? "memory" : [sink_kind $inst]}]
      if {$kind eq "gate"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {$kind in {flop memory}} {
        lappend pins [iterm_name $iterm]
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# Report each trunk sink's arrival and the buffers ahead of it
# A gate's line also gives the mean arrival at the registers and memories
# below it, whose balance sets the gate's own arrival.
proc clock_report::report_sinks {trunk} {
  variable scenes
  foreach sink [dict get $trunk sinks] {
    lassign $sink kind iterm
    set pin [get_pins [iterm_name $iterm]]
    set path [path_buffers $trunk [$iterm getNet]]
    set padding 0
    foreach buffer $path {
      if {[buffer_role $trunk $buffer] eq "padding"} {
        incr padding
      }
    }
    set text [format "sink %s %s slow %.4f fast %.4f buffers %d padding %d" \
      $kind [get_full_name $pin] {*}[arrivals $pin] [llength $path] $padding]
    if {$kind eq "gate"} {
      set below [gated_registers [$iterm getInst]]
      set means {}
      foreach scene $scenes {
        set times [lmap name $below {arrival [get_pins $name] $scene}]
        lappend means [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}]
      }
      append text [format " below %d slow %.4f fast %.4f" [llength $below] {*}$means]
    }
    line $text
  }
}

# Report the trunk buffers by role
proc clock_report::report_roles {trunk} {
  set roles [dict create]
  foreach inst [dict get $trunk buffers] {
    dict incr roles "[buffer_role $trunk $inst] [[$inst getMaster] getName]"
  }
  foreach key [lsort -dictionary [dict keys $roles]] {
    line "trunk role $key [dict get $roles $key]"
  }
}

# Report every memory's clock arrival
proc clock_report::report_memories {trunk figures} {
  set on_trunk {}
  foreach sink [dict get $trunk sinks] {
    if {[lindex $sink 0] eq "memory"} {
      lappend on_trunk [iterm_name [lindex $sink 1]]
    }
  }
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name "[$inst getName]/A_CLK"
    set place [expr {$name in $on_trunk ? "trunk" : "gated"}]
    set times [arrivals [get_pins $name]]
    line [format "memory %s %s slow %.4f fast %.4f" $name $place {*}$times]
    dict set figures memory $name $times
    incr found
  }
  if {$found != 8} {
    error "found $found memories, expected 8"
  }
  return $figures
}

# Find a synchronizer's stage flop
proc clock_report::stage_flop {sync stage} {
  set found [lmap cell [get_cells -quiet "$sync.${stage}_q*"] {
    expr {[get_property $cell is_sequential] ? $cell : [continue]}
  }]
  if {[llength $found] != 1} {
    error "found [llength $found] flops for the $stage stage of $sync"
  }
  return [lindex $found 0]
}

# Report each synchronizer's stage skew
# The skew is the second stage's arrival less the first's.
proc clock_report::report_synchronizers {} {
  variable synchronizers
  variable sync_bound
  set failures 0
  foreach sync $synchronizers {
    set nets {}
    set times {}
    foreach stage {first second} {
      set flop [stage_flop $sync $stage]
      set pin [get_pins -of_objects $flop -filter "direction == input && is_clock == 1"]
      if {[llength $pin] != 1} {
        error "found [llength $pin] clock pins on [get_full_name $flop]"
      }
      lappend nets [get_full_name [get_nets -of_objects $pin]]
      lappend times [arrivals $pin]
      set clock [get_name [lindex [get_property $pin clocks] 0]]
    }
    lassign $times first second
    set skews [lmap a $first b $second {expr {$b - $a}}]
    lassign $skews slow fast
    set leaf [expr {[lindex $nets 0] eq [lindex $nets 1] ? "same" : "different"}]
    set verdict [expr {abs($fast) <= $sync_bound ? "ok" : "FAIL"}]
    line [format "sync %s clock %s leaf %s %s %s skew slow %+.4f fast %+.4f %s" \
      $sync $clock $leaf {*}$nets $slow $fast $verdict]
    if {$verdict eq "FAIL"} {
      line [format "FAIL sync %s stage skew %+.4f ns at the fast corner exceeds %.2f ns" $sync $fast $sync_bound]
      incr failures
    }
    if {$leaf eq "different"} {
      line "note sync $sync stages on different leaf nets [join $nets { and }]"
    }
  }
  return $failures
}

# Find the registers of a port group
# A register counts when an input of the group reaches its data or an output
# of the group is reached from it. Clock gates and memories are left out.
proc clock_report::group_registers {inputs outputs} {
  set cells [dict create]
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
    if {![get_property $pin is_port]} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only] {
    if {![get_property $pin is_port]} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set registers {}
  foreach name [dict keys $cells] {
    set cell [get_cells $name]
    if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate] && ![get_property $cell is_macro]} {
      lappend registers $cell
    }
  }
  return $registers
}

# Report each port group's insertion delay
proc clock_report::report_groups {figures} {
  variable port_groups
  variable scenes
  foreach {group clock inputs outputs} $port_groups {
    set times [dict create]
    set other 0
    foreach register [group_registers $inputs $outputs] {
      set pin [get_pins -of_objects $register -filter "direction == input && is_clock == 1"]
      set clocks [lmap item [get_property $pin clocks] {get_name $item}]
      if {$clocks ne $clock} {
        incr other
        continue
      }
      foreach scene $scenes time [arrivals $pin] {
        dict lappend times $scene $time
      }
    }
    if {[dict size $times] == 0} {
      error "port group $group reaches no register on $clock"
    }
    set values {}
    foreach scene $scenes {
      set list [dict get $times $scene]
      set mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
      set figure [list [tcl::mathfunc::min {*}$list] $mean [tcl::mathfunc::max {*}$list]]
      dict set figures group $group $scene $figure
      lappend values [format "%s %.4f %.4f %.4f" $scene {*}$figure]
    }
    line "group $group clock $clock registers [llength [dict get $times slow]] [join $values { }]"
    if {$other > 0} {
      line "note group $group reaches $other registers on other clocks, left out"
    }
  }
  return $figures
}

# Read the reference pins of the hand-off constraints
proc clock_report::read_references {path} {
  if {![file readable $path]} {
    error "can't read the reference pins $path"
  }
  set file [open $path]
  set references {}
  foreach text [split [read $file] \n] {
    if {[string match #* $text] || [string trim $text] eq ""} {
      continue
    }
    if {[llength $text] != 3 || [lindex $text 0] ni {func shift}} {
      close $file
      error "unparsed line in $path: $text"
    }
    lappend references $text
  }
  close $file
  if {[llength $references] == 0} {
    error "no reference pins in $path"
  }
  return $references
}

# Report the reference registers' arrival
proc clock_report::report_references {references figures} {
  foreach reference $references {
    lassign $reference mode clock name
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "no pin $name, the $mode reference of $clock"
    }
    set times [arrivals $pin]
    line [format "reference %s %s %s slow %.4f fast %.4f" $mode $clock $name {*}$times]
    dict set figures reference "$mode $clock" $times
  }
  return $figures
}

# Read a release's description
proc clock_report::read_description {path} {
  variable scenes
  if {![file readable $path]} {
    error "can't read the release description $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set figures [dict create]
  set release ""
  foreach item [split $text \n] {
    if {[regexp {^# release (\S+)} $item -> release] || [string match #* $item] || [string trim $item] eq ""} {
      continue
    }
    switch -- [lindex $item 0] {
      group {
        if {![regexp {^group (\S+) clock \S+ registers \d+ slow (\S+) (\S+) (\S+) fast (\S+) (\S+) (\S+)$} $item \
            -> group slow0 slow1 slow2 fast0 fast1 fast2]} {
          error "unparsed line in $path: $item"
        }
        dict set figures group $group slow [list $slow0 $slow1 $slow2]
        dict set figures group $group fast [list $fast0 $fast1 $fast2]
      }
      reference {
        if {![regexp {^reference (func|shift) (\S+) (\S+) slow (\S+) fast (\S+)$} $item -> mode clock name slow fast]} {
          error "unparsed line in $path: $item"
        }
        dict set figures reference "$mode $clock" [list $slow $fast]
      }
      memory {
        if {![regexp {^memory (\S+) \S+ slow (\S+) fast (\S+)$} $item -> name slow fast]} {
          error "unparsed line in $path: $item"
        }
        dict set figures memory $name [list $slow $fast]
      }
      trunk {}
      default {
        error "unparsed line in $path: $item"
      }
    }
  }
  foreach key {group reference memory} {
    if {![dict exists $figures $key]} {
      error "no $key figures in $path"
    }
  }
  if {$release eq ""} {
    error "no release line in $path"
  }
  dict set figures release $release
  return $figures
}

# Compare this layout's figures with a release's
# Returns the number of misses. Memories are listed without a bound.
proc clock_report::compare {figures release} {
  variable scenes
  variable group_tolerance
  set name [dict get $release release]
  set misses 0
  foreach kind {group reference memory} {
    dict for {item known} [dict get $release $kind] {
      if {![dict exists $figures $kind $item]} {
        error "release $name has $kind $item, which this layout lacks"
      }
      foreach scene $scenes index {0 1} {
        if {$kind eq "group"} {
          set now [lindex [dict get $figures $kind $item $scene] 1]
          set before [lindex [dict get $known $scene] 1]
        } else {
          set now [lindex [dict get $figures $kind $item] $index]
          set before [lindex $known $index]
        }
        set now [format %.4f $now]
        set difference [expr {$now - $before}]
        if {$kind eq "memory"} {
          set verdict listed
        } elseif {abs($difference) > $group_tolerance} {
          set verdict MISS
          incr misses
        } else {
          set verdict ok
        }
        line [format "compare %s %s %s now %.4f release %.4f difference %+.4f %s" \
          $kind [string map {" " :} $item] $scene $now $before $difference $verdict]
        if {$verdict eq "MISS"} {
          line [format "MISS %s %s %s %s %.4f ns is %+.4f ns off release %s's %.4f ns" \
            $kind [string map {" " :} $item] $scene [expr {$kind eq "group" ? "mean arrival" : "arrival"}] \
            $now $difference $name $before]
        }
      }
    }
  }
  return $misses
}

# Write a release's description from this layout's report
proc clock_report::write_description {path header} {
  variable lines
  set file [open $path w]
  foreach text $header {
    puts $file "# $text"
  }
  foreach text $lines {
    if {[lindex $text 0] in {trunk group reference memory}} {
      puts $file $text
    }
  }
  close $file
  progress "wrote $path"
}

# Report the clock tree of the session's layout
# The session holds the slow and fast scenes of the func mode with their
# parasitics. With a description to write, nothing is compared.
proc clock_report::run {report parasitics references {description ""} {written ""} {header {}}} {
  variable lines
  variable layout
  set lines {}
  if {$layout eq ""} {
    set layout [[ord::get_db_block] getName]
  }
  set status 0
  set_mode func
  set_propagated_clock [all_clocks]
  if {[catch {
    line "layout $layout parasitics $parasitics"
    progress "tracing the trunk"
    set trunk [report_trunk]
    report_roles $trunk
    progress "timing the trunk's sinks and the memories"
    report_sinks $trunk
    set figures [report_memories $trunk [dict create]]
    progress "timing the synchronizers"
    set failures [report_synchronizers]
    progress "timing the port groups"
    set figures [report_groups $figures]
    set figures [report_references [read_references $references] $figures]
    set misses 0
    if {$written ne ""} {
      write_description $written $header
    } elseif {$description ne ""} {
      progress "comparing with $description"
      set misses [compare $figures [read_description $description]]
    } else {
      error "no release description to compare with"
    }
    if {$failures > 0} {
      line "result FAIL $failures synchronizers over the bound"
      set status 1
    } elseif {$misses > 0} {
      line "result MISS $misses figures off the release"
      set status 3
    } else {
      line "result PASS"
    }
  } message]} {
    line "FAIL $message"
    line "result FAIL"
    set status 1
  }
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  progress "wrote $report"
  return $status
}

if {[info exists ::clock_report_library]} {
  return
}

# Read the layout with both corners
set ::env(FLOW_FROM) $::env(CLOCK_DB)
set clock_report::layout $::env(CLOCK_DB)
source [file join $::env(CLOCK_FLOW_DIR) setup.tcl]
source [file join $::env(CLOCK_FLOW_DIR) timing.tcl]

# Load the parasitics
# A routed layout without a given SPEF is extracted in the session.
set nets [dict get [clock_report::trace_trunk] nets]
set routed [clock_report::routed_nets $nets]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file readable $::env(CLOCK_SPEF)]} {
    puts "FAIL can't read $::env(CLOCK_SPEF)"
    exit 1
  }
  clock_report::progress "reading $::env(CLOCK_SPEF)"
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted [file tail $::env(CLOCK_SPEF)]"
} elseif {$routed == [llength $nets]} {
  clock_report::progress "extracting the routed layout"
  set spef [file join $::env(CLOCK_WORK) [file rootname [file tail $::env(CLOCK_DB)]].spef]
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted in the session"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

set written [expr {[info exists ::env(CLOCK_WRITE)] ? $::env(CLOCK_WRITE) : ""}]
set header {}
if {$written ne ""} {
  set header [list \
    "release $::env(CLOCK_RELEASE)" \
    "Written by make clock_description (scripts/clock_report.tcl) from [file tail $::env(CLOCK_DB)] of release $::env(CLOCK_RELEASE)," \
    "timed at the slow and fast corners, parasitics $parasitics." \
    "Arrivals are late rising clock arrivals in ns with the constraints' derates."]
}
exit [clock_report::run $::env(CLOCK_REPORT) $parasitics $::env(CLOCK_REFERENCES) \
  $::env(CLOCK_DESCRIPTION) $written $header]
