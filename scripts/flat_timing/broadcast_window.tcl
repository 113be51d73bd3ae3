# Arrival window of the weight broadcast at every tile's wt_* pins, one corner

source [file join [file dirname [info script]] load.tcl]
sta::worst_slack_cmd $side

# Register clock arrival by level
set level_times {}
set latency {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set name [get_full_name $pin]
  set prefix [lindex [split $name /] 0]
  set level [expr {[string first / $name] >= 0 && $prefix in $tiles ? $prefix : "top"}]
  set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
  dict set latency $name $time
  dict lappend level_times $level $time
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
foreach level [concat top $tiles] {
  if {![dict exists $level_times $level]} {
    error "$level has no register clocked by clk"
  }
}
set top_mean [mean [dict get $level_times top]]

# Netlist walks
proc leaf_driver {pin} {
  set pins [$pin connected_pin_iterator]
  set found ""
  while {[$pins has_next]} {
    set other [$pins next]
    if {([$other is_leaf] || [$other is_top_level_port]) && [$other is_driver]} {
      set found $other
      break
    }
  }
  $pins finish
  return $found
}

proc input_pins {inst} {
  set found {}
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin direction] eq "input"} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

proc is_repeater {inst} {
  set cell [$inst liberty_cell]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

# The first driver behind a load pin that is not a buffer or an inverter, and the repeaters passed
proc source_of {pin} {
  set repeaters {}
  while 1 {
    set driver [leaf_driver $pin]
    if {$driver eq ""} {
      error "[get_full_name $pin] has no driver"
    }
    if {[$driver is_top_level_port] || ![is_repeater [$driver instance]]} {
      return [list $driver $repeaters]
    }
    lappend repeaters [get_full_name [$driver instance]]
    set pin [lindex [input_pins [$driver instance]] 0]
  }
}

proc is_register {inst} {
  set cell [$inst liberty_cell]
  return [expr {$cell ne "NULL" && [$inst find_pin CLK] ne "NULL" && \
    ![string match ICG* [$cell name]]}]
}

proc arrival {pin kind} {
  set times {}
  foreach edge {rise fall} {
    lappend times [get_property $pin arrival_${kind}_$edge]
  }
  set time [tcl::mathfunc::$kind {*}$times]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "[get_full_name $pin] has no $kind arrival"
  }
  return $time
}

# The earliest (min) or latest (max) arrival at an arc's output through one input
proc arrival_through {from to kind} {
  set edges [get_timing_edges -from $from -to $to]
  if {[llength $edges] != 1} {
    error "no single arc from [get_full_name $from] to [get_full_name $to]"
  }
  set edge [lindex $edges 0]
  set sense [get_property $edge sense]
  set times {}
  foreach edge_in {rise fall} edge_out {rise fall} {
    if {$sense eq "negative_unate"} {
      set edge_out [expr {$edge_in eq "rise" ? "fall" : "rise"}]
    }
    lappend times [expr {[get_property $from arrival_${kind}_$edge_in] + \
      [get_property $edge delay_${kind}_$edge_out]}]
  }
  return [tcl::mathfunc::$kind {*}$times]
}

# The clock gate that clocks a register, and the delay buffers in front of the gate
proc clock_group {flop} {
  lassign [source_of [$flop find_pin CLK]] driver
  set gate [$driver instance]
  if {[$driver is_top_level_port] || ![string match ICG* [[$gate liberty_cell] name]]} {
    return [list - 0]
  }
  lassign [source_of [$gate find_pin CLK]] driver repeaters
  set steps 0
  foreach name $repeaters {
    if {[string match clock_group_delay_* $name] || [string match clock_enable_delay_* $name] || [string match eco_port_delay_* $name]} {
      incr steps
    }
  }
  return [list [get_full_name $gate] $steps]
}

proc register_fields {flop reference} {
  set clock [get_full_name [$flop find_pin CLK]]
  if {![dict exists $::latency $clock]} {
    error "$clock has no clock arrival"
  }
  lassign [clock_group $flop] gate steps
  return [list [get_full_name $flop] \
    [format %.1f [expr {[dict get $::latency $clock] - $reference}]] $gate $steps]
}

# Pin arrivals
# A tile pin is hierarchical, so each is timed at the leaf loads of its net inside the tile
# (the tile's input buffer or first hold buffer), the earliest at FF and the latest at SS.
set csv [open $out/window.csv w]
puts $csv [join {corner tile pin tile_mean_ps arrival_ps leaf_loads gate data_input_ps
  enable_input_ps via_data_ps via_enable_ps gate_to_pin_ps source launch_register
  launch_clock_vs_top_ps clock_gate delay_steps enable_register enable_clock_vs_tile_ps} ,]
set count 0
foreach cell [get_cells -filter "ref_name == harrier_tile" *] {
  set tile [get_full_name $cell]
  set tile_mean [mean [dict get $level_times $tile]]
  regexp {\[(\d+)\]} $tile -> sector
  figure tile_${sector}_mean_clock_arrival_ps [format %.1f $tile_mean]
  foreach pin [get_pins -of_objects $cell] {
    set port [$pin port_name]
    if {![string match wt_* $port]} continue

    set loads {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_leaf] && [$other is_load] && \
          [string first $tile/ [get_full_name $other]] == 0} {
        lappend loads $other
      }
    }
    $pins finish
    if {![llength $loads]} {
      error "$tile/$port has no leaf load inside the tile"
    }
    set times [lmap load $loads { arrival $load $side }]
    set at_pin [tcl::mathfunc::$side {*}$times]

    set fields [list $corner $tile $port [format %.1f $tile_mean] \
      [format %.1f [expr {$at_pin - $tile_mean}]] [llength $loads]]
    lassign [source_of [lindex $loads 0]] driver
    set inst [$driver instance]
    if {[$driver is_top_level_port]} {
      error "$tile/$port is driven from a top port"
    }
    if {[is_register $inst]} {
      lappend fields - - - - - - control {*}[register_fields $inst $top_mean] - -
    } else {
      set output $driver
      set inputs {}
      foreach input [input_pins $inst] {
        lassign [source_of $input] register
        if {[$register is_top_level_port] || ![is_register [$register instance]]} {
          error "[get_full_name $input] is not driven by a register"
        }
        set name [get_full_name [$register instance]]
        set role [expr {[string match *field_enable* $name] ? "enable" : "data"}]
        if {[dict exists $inputs $role]} {
          error "[get_full_name $inst] has two $role inputs"
        }
        dict set inputs $role [list $input [$register instance]]
      }
      if {[dict size $inputs] != 2} {
        error "[get_full_name $inst] before $tile/$port is no data and enable gate"
      }
      lassign [dict get $inputs data] data_pin data_register
      lassign [dict get $inputs enable] enable_pin enable_register
      # Arc delays are read without the SDC's derates, so only the difference between the
      # two inputs is taken from them and the source that sets the arrival gets it exactly.
      set through_data [arrival_through $data_pin $output $side]
      set through_enable [arrival_through $enable_pin $output $side]
      set through [tcl::mathfunc::$side $through_data $through_enable]
      set via_data [expr {$at_pin + $through_data - $through}]
      set via_enable [expr {$at_pin + $through_enable - $through}]
      set common [expr {$at_pin - [arrival $output $side]}]
      set winner [expr {[tcl::mathfunc::$side $via_data $via_enable] == $via_data ? "data" : "enable"}]
      lappend fields [get_full_name $inst] \
        [format %.1f [expr {[arrival $data_pin $side] - $tile_mean}]] \
        [format %.1f [expr {[arrival $enable_pin $side] - $tile_mean}]] \
        [format %.1f [expr {$via_data - $tile_mean}]] \
        [format %.1f [expr {$via_enable - $tile_mean}]] \
        [format %.1f $common] $winner \
        {*}[register_fields $data_register $top_mean] \
        [get_full_name $enable_register] \
        [lindex [register_fields $enable_register $tile_mean] 1]
    }
    puts $csv [join $fields ,]
    incr count
  }
}
close $csv
figure wt_pins $count
