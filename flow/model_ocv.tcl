# On-chip variation in a block's timing model
# write_timing_model leaves the SDC's timing derates out of every arc: tile-g's model gave
# wt_data[452] the same setup constraint, -76.7 ps, with and without them, and flat timing at
# the top read that pin's path 15.6 ps worse than the model, where the derates lengthen the
# path to the input register and shorten the clock to it. The top times the model's arcs
# without any derate of its own, so each arc takes the change that the derates make to the
# worst path through its port, measured in the view's session.
#
# The change is measured against a copy of the SDC whose ports count from the clock edge at
# the clock pin instead of from a reference register, so that no register's clock latency
# enters it, and it is the difference between the port's slack without and with the
# derates:
# - an input's setup and hold constraints grow by the setup and hold differences;
# - an output's delay tables grow by the setup difference in the slow and typical models and
#   shrink by the hold difference in the fast one, which the top reads for hold.

# {port {setup ps hold ps}} for every signal port with a finite slack of both kinds
proc model_ocv_offsets {} {
  set slacks {}
  foreach pass {derated nominal} {
    if {$pass eq "nominal"} {
      unset_timing_derate
    }
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {$name eq "clk" || [get_property $port direction] ni {input output}} continue
      foreach side {max min} {
        dict set slacks $name $pass $side [get_property $port slack_$side]
      }
    }
  }
  set offsets {}
  dict for {name passes} $slacks {
    set values {}
    foreach {side key} {max setup min hold} {
      set derated [dict get $passes derated $side]
      set nominal [dict get $passes nominal $side]
      if {$derated eq "" || $nominal eq "" || abs($derated) > 1e20 || abs($nominal) > 1e20} {
        set values {}
        break
      }
      lappend values $key [expr {$nominal - $derated}]
    }
    if {[llength $values]} {
      dict set offsets $name $values
    }
  }
  return $offsets
}

# Adds the offsets to the model's text; view is ss, tt or ff. Every pin that the model times
# against clk must have an offset, and every offset must find its pin.
proc model_ocv_apply {text offsets view} {
  set lines {}
  set pin ""
  set kind ""
  set table ""
  set applied {}
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set kind ""
      set table ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> kind]} {
    } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{\s*$} $line -> table]} {
      if {$table eq "timing"} {
        set kind ""
      }
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head list tail] && \
        $kind in {setup_rising hold_rising rising_edge}} {
      if {$kind eq "setup_rising" && $table in {rise_constraint fall_constraint}} {
        set key setup
      } elseif {$kind eq "hold_rising" && $table in {rise_constraint fall_constraint}} {
        set key hold
      } elseif {$kind eq "rising_edge" && $table in {cell_rise cell_fall}} {
        set key [expr {$view eq "ff" ? "hold" : "setup"}]
      } else {
        set key ""
      }
      if {$key ne ""} {
        if {![dict exists $offsets $pin]} {
          error "model_ocv: the model times $pin, which has no offset"
        }
        set offset [dict get $offsets $pin $key]
        if {$kind eq "rising_edge" && $view eq "ff"} {
          set offset [expr {-$offset}]
        }
        set shifted {}
        foreach value [split $list ,] {
          lappend shifted [format %.5f [expr {[string trim $value] + $offset}]]
        }
        set line "$head[join $shifted ,]$tail"
        dict set applied $pin 1
      }
    }
    lappend lines $line
  }
  dict for {name values} $offsets {
    if {![dict exists $applied $name]} {
      error "model_ocv: $name has an offset but no arc in the model"
    }
  }
  return [join $lines \n]
}

proc model_ocv_report {path offsets} {
  set handle [open $path w]
  puts $handle "# port setup_ps hold_ps: growth of the model's arcs for the derates"
  foreach name [lsort -dictionary [dict keys $offsets]] {
    puts $handle [format "%s %.2f %.2f" $name [dict get $offsets $name setup] \
      [dict get $offsets $name hold]]
  }
  close $handle
}
