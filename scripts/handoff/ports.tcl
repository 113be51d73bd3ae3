# Worst setup and hold slack through every signal port and the latest and earliest change
# at each output (ps)

# Early and late clock arrival (ps) at the register that at_mean_arrival chose as the port
# budgets' reference
proc reference_arrivals {clock} {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} {
    error "the SDC chose [llength $chosen] reference registers for $clock"
  }
  set pin $::clock_arrival::chosen([lindex $chosen 0])
  set vertex [lindex [$pin vertices] 0]
  set arrivals [list reference_pin [get_full_name $pin]]
  foreach {side key} {min reference_early_ps max reference_late_ps} {
    set times [dict values [::clock_arrival::edges $vertex rise $side]]
    lappend arrivals $key [format %.2f [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]]
  }
  return $arrivals
}

proc write_port_slacks {path header} {
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
  }
  set handle [open $path.tmp w]
  dict for {key value} $header {
    puts $handle "$key $value"
  }
  foreach name [lsort -dictionary [dict keys $ports]] {
    set port [dict get $ports $name]
    set direction [get_property $port direction]
    if {$direction ni {input output} || $name eq "clk"} continue
    set figures {}
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {$slack eq "" || abs($slack) > 1e20} {
        lappend figures none
      } else {
        lappend figures [format %.2f $slack]
      }
    }
    # Latest and earliest change at an output. A model holds the latest change of each edge,
    # so the earlier of those two is what a hold check reads from it.
    set changes {}
    if {$direction eq "output"} {
      foreach {side edge} {max -rise_to max -fall_to min -to} {
        set ending [lindex [find_timing_paths $edge $port -path_delay $side] 0]
        if {$ending ne ""} {
          dict lappend changes $side [sta::time_sta_ui [$ending data_arrival_time]]
        }
      }
    }
    if {[dict exists $changes max] && [dict exists $changes min]} {
      lappend figures [format %.2f [tcl::mathfunc::min {*}[dict get $changes max]]] \
        [format %.2f [dict get $changes min]]
    } else {
      lappend figures none none
    }
    puts $handle [join [list $name $direction {*}$figures]]
  }
  close $handle
  file rename -force $path.tmp $path
}
