# Reference pins of the hand-off constraints

lassign $argv sdc_dir output release

# Read each mode's reference pin of each clock
set pins {}
foreach mode {func shift} {
  set path [file join $sdc_dir mwf_engine_$mode.sdc]
  set file [open $path]
  set text [read $file]
  close $file
  set found [dict create]
  foreach {-> clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set found $clock $pin 1
  }
  foreach clock {clk clk_reg} {
    if {![dict exists $found $clock] || [dict size [dict get $found $clock]] != 1} {
      puts stderr "reference_pins: expected one reference pin of $clock in $path"
      exit 1
    }
    lappend pins [list $mode $clock [dict keys [dict get $found $clock]]]
  }
}

# Write the list
set file [open $output w]
puts $file "# Reference pins of the port budgets in release $release's hand-off constraints,"
puts $file "# written by make reference_pins (flow/reference_pins.tcl) from mwf_engine_func.sdc and mwf_engine_shift.sdc."
foreach item $pins {
  puts $file [join $item " "]
}
close $file
puts "reference_pins: wrote $output"
