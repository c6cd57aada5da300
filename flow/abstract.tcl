# Abstract outline, pins and obstructions

# Read the outline, pins and obstructions of an abstract
# Antenna figures are left out, since they follow the wiring inside the
# block. Numbers are rounded to the database unit, so that 0 and 0.0 agree.
proc read_abstract {path} {
  if {![file exists $path] || [file size $path] == 0} {
    puts "FAIL  $path is missing or empty"
    exit 1
  }
  set file [open $path]
  set text [read $file]
  close $file
  set abstract [dict create SIZE none ORIGIN none FOREIGN none pins {} obstructions {}]
  set section ""
  set pin ""
  set layer ""
  set statement ""
  foreach line [split $text \n] {
    append statement " $line"
    set words [regexp -all -inline {\S+} $statement]
    if {[lindex $words 0] in {RECT POLYGON} && [lindex $words end] ne ";"} {
      continue
    }
    set statement ""
    set keyword [lindex $words 0]
    switch -- $keyword {
      SIZE -
      ORIGIN -
      FOREIGN {
        if {$section eq ""} {
          dict set abstract $keyword [lrange $words 1 end-1]
        }
      }
      PIN {
        set section pin
        set pin [lindex $words 1]
        dict set abstract pins $pin {}
      }
      DIRECTION -
      USE {
        if {$section eq "pin"} {
          dict set abstract pins $pin [list {*}[dict get $abstract pins $pin] [lrange $words 0 1]]
        }
      }
      OBS {
        set section obs
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT -
      POLYGON {
        set shape [list $layer $keyword]
        foreach value [lrange $words 1 end-1] {
          if {[string is double -strict $value]} {
            set value [format %.3f $value]
          }
          lappend shape $value
        }
        if {$section eq "pin"} {
          dict set abstract pins $pin [list {*}[dict get $abstract pins $pin] $shape]
        } elseif {$section eq "obs"} {
          dict lappend abstract obstructions $shape
        }
      }
      END {
        if {$section eq "pin" && [lindex $words 1] eq $pin} {
          set section ""
        } elseif {$section eq "obs" && [llength $words] == 1} {
          set section ""
        }
      }
    }
  }
  dict for {name items} [dict get $abstract pins] {
    dict set abstract pins $name [lsort $items]
  }
  dict set abstract obstructions [lsort [dict get $abstract obstructions]]
  return $abstract
}

# Write an abstract's outline, pins and obstructions as lines of text
proc write_description {abstract path header} {
  set out [open $path w]
  foreach line $header {
    puts $out "# $line"
  }
  foreach key {SIZE ORIGIN FOREIGN} {
    puts $out [list $key [dict get $abstract $key]]
  }
  dict for {name items} [dict get $abstract pins] {
    puts $out [list PIN $name {*}$items]
  }
  foreach shape [dict get $abstract obstructions] {
    puts $out [list OBS $shape]
  }
  close $out
}

# Read a description written by write_description
proc read_description {path} {
  if {![file exists $path] || [file size $path] == 0} {
    puts "FAIL  $path is missing or empty"
    exit 1
  }
  set abstract [dict create SIZE none ORIGIN none FOREIGN none pins {} obstructions {}]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    set key [lindex $line 0]
    switch -- $key {
      SIZE -
      ORIGIN -
      FOREIGN { dict set abstract $key [lindex $line 1] }
      PIN { dict set abstract pins [lindex $line 1] [lrange $line 2 end] }
      OBS { dict lappend abstract obstructions [lindex $line 1] }
      default {
        puts "FAIL  $path has a line that is not a description: $line"
        exit 1
      }
    }
  }
  close $file
  return $abstract
}
