# Output arcs of the hand-off model, measured at each table load

# write_timing_model builds an output's table from the arrival with nothing at the pin and adds
# only the driver's own rise with load, as if the load sat on the driver. An output that reaches
# its pin over a long wire (scan_out[25] on top-z: about 1.4 kohm after its last buffer) then
# reads several ps early at the chip's load, because the wire's delay grows with the load at the
# pin. Each clocked output table is therefore measured again in the session, with the table's
# load at the pin. A table load below the pin's own capacitance can't be set, so those points
# keep the model's shape, moved by the difference at the first measured point.

proc output_arc_tables {text} {
  set tables {}
  set pin ""
  set direction ""
  set capacitance 0.0
  set related ""
  set table ""
  set axis {}
  set number 0
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set direction ""
      set related ""
      set table ""
    } elseif {[regexp {^\s*direction\s*:\s*(\w+);} $line -> direction]} {
    } elseif {[regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+);} $line -> capacitance]} {
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{\s*$} $line -> table]} {
    } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> list]} {
      set axis {}
      foreach value [split $list ,] {
        lappend axis [string trim $value]
      }
    } elseif {[regexp {^\s*values\("([^"]*)"\);} $line -> list] && $direction eq "output" && $related eq "clk" \
        && $table in {cell_rise cell_fall rise_transition fall_transition}} {
      set values {}
      foreach value [split $list ,] {
        lappend values [string trim $value]
      }
      if {[llength $values] != [llength $axis]} {
        error "the $table table of $pin has [llength $values] values for [llength $axis] loads"
      }
      lappend tables [dict create line $number pin $pin capacitance $capacitance table $table \
        axis $axis values $values]
    }
    incr number
  }
  return $tables
}

# Latest arrival and slew of each edge at each output, one table load at a time
proc output_arcs_measure {text spef report} {
  set tables [output_arc_tables $text]
  if {![llength $tables]} {
    error "the model has no clocked output table"
  }
  foreach entry $tables {
    set count [llength [dict get $entry axis]]
  }

  set measured {}
  for {set point 0} {$point < $count} {incr point} {
    foreach entry $tables {
      set pin [dict get $entry pin]
      set extra [expr {[lindex [dict get $entry axis] $point] - [dict get $entry capacitance]}]
      set_load [expr {max($extra, 0.0)}] [get_ports $pin]
    }
    # A load set after the parasitics counts only once they are read again.
    read_spef $spef
    foreach entry $tables {
      set pin [dict get $entry pin]
      set table [dict get $entry table]
      if {[lindex [dict get $entry axis] $point] < [dict get $entry capacitance]} {
        continue
      }
      set port [get_ports $pin]
      set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
      if {[string match cell_* $table]} {
        set path [lindex [find_timing_paths -${edge}_to $port -path_delay max] 0]
        if {$path eq ""} {
          error "$pin has a $table table in the model and no $edge path in the database"
        }
        set value [sta::time_sta_ui [$path data_arrival_time]]
      } else {
        set value [get_property $port slew_max_$edge]
      }
      dict set measured $pin $table $point $value
    }
  }
  set_load 0 [all_outputs]
  read_spef $spef

  # New tables
  set lines [split $text \n]
  set handle [open $report w]
  puts $handle "# port table: largest change from write_timing_model's table (ps), points below the pin capacitance"
  foreach entry $tables {
    set pin [dict get $entry pin]
    set table [dict get $entry table]
    set values [dict get $entry values]
    if {![dict exists $measured $pin $table]} {
      error "no load of the $table table of $pin lies above its capacitance"
    }
    set points [dict get $measured $pin $table]
    set first [lindex [lsort -integer [dict keys $points]] 0]
    set offset [expr {[dict get $points $first] - [lindex $values $first]}]
    set new {}
    set change 0.0
    set below 0
    for {set point 0} {$point < [llength $values]} {incr point} {
      if {[dict exists $points $point]} {
        set value [dict get $points $point]
      } else {
        set value [expr {[lindex $values $point] + $offset}]
        incr below
      }
      set change [expr {abs($value - [lindex $values $point]) > abs($change) ? $value - [lindex $values $point] : $change}]
      lappend new [format %.5f $value]
    }
    puts $handle [format "%s %s %+.2f %d" $pin $table $change $below]
    set number [dict get $entry line]
    regexp {^(\s*values\(")[^"]*("\);.*)$} [lindex $lines $number] -> head tail
    lset lines $number "$head[join $new ,]$tail"
  }
  close $handle
  return [join $lines \n]
}
