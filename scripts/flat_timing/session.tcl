# Flat timing of harrier_top with the tile netlists linked in, one mode and one corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set tag [string tolower ${mode}_$corner]
set side [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$side eq "min" ? "hold" : "setup"}]
file mkdir $out
proc figure {name value} {
  puts "FIGURE ${::tag}_$name $value"
}

# Liberty warnings that the kit's files raise on every read
suppress_msg 1212

# Timing views
source flow/platform.tcl
foreach lib [corner_libs $corner {R L}] {
  read_liberty $lib
}
read_liberty [macro_lib fakeram7_64x256]

# Netlists
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes harrier_top

# Parasitics
set tiles {}
foreach cell [get_cells -filter "ref_name == harrier_tile" *] {
  lappend tiles [get_full_name $cell]
}
if {![llength $tiles]} {
  error "harrier_top has no harrier_tile instance"
}
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)
# OpenSTA looks parasitics up by the top-level net, which leaves out the tile's half of every
# net that crosses a tile pin. The joined nets are read last to replace the top's halves.
read_spef $::env(FLAT_BOUNDARY_SPEF)

# Port reference
# The top's SDC times its ports against the register nearest the mean clock arrival, and in the
# top's own timing (its stages and sign-off) the tiles are macros whose registers are not
# counted. Linked flat, the tiles' registers would join the mean (top-t at SS: 636.6 ps against
# 612.3 ps over the top's registers) and the reference would be a tile register, so every port
# path would be timed against a budget that the top's sign-off does not use. The session reads
# a copy of the SDC in which the reference is taken the same way over the top's own registers.
proc top_port_reference {clock} {
  set all [::clock_arrival::latencies]
  if {![dict exists $all $clock]} {
    error "top_port_reference: $clock reaches no register"
  }
  set pins {}
  set times {}
  dict for {pin corners} [dict get $all $clock] {
    if {[string first / [get_full_name $pin]] >= 0 && \
        [lindex [split [get_full_name $pin] /] 0] in $::tiles} continue
    dict set pins $pin $corners
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  if {![dict size $pins]} {
    error "top_port_reference: no register of the top is clocked by $clock"
  }
  set means [dict map {corner values} $times {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} continue
    set off 0
    dict for {corner time} [dict get $rising $clock] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "top_port_reference: $clock reaches every register of the top inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts "REFERENCE $clock,$label"
  dict for {corner mean} $means {
    figure top_mean_clock_arrival_ps [format %.1f [expr {$mean * 1e12}]]
  }
  return [list -clock $clock -reference_pin $pin]
}

# Constraints
set ::clock_tree_built 1
set handle [open $::env(FLAT_SDC)]
set text [read $handle]
close $handle
if {[regsub -all {\[at_mean_arrival clk\]} $text {[top_port_reference clk]} text] != 1} {
  error "$::env(FLAT_SDC) has no single \[at_mean_arrival clk\]"
}
set copy $out/constraints.sdc
set handle [open $copy w]
puts $handle $text
close $handle
read_sdc $copy
figure mean_clock_arrival_ps [format %.1f [mean_clock_arrival clk]]

# Totals
figure ${check}_worst_slack_ps [format %.1f [worst_slack -$side]]
figure ${check}_wns_ps [format %.1f [expr {min(0.0, [worst_slack -$side])}]]
figure ${check}_tns_ps [format %.1f [total_negative_slack -$side]]
figure ${check}_violating_endpoints [sta::endpoint_violation_count $side]
report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/worst_paths.rpt

# Annotation
# A driver without a load has no wire, so extraction writes no net for it.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
proc load_count {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {([$other is_leaf] || [$other is_top_level_port]) && [$other is_load]} {
      incr count
    }
  }
  $pins finish
  return $count
}

set unannotated 0
set unloaded 0
set partial ""
set listing [open $out/annotation.rpt]
while {[gets $listing line] >= 0} {
  if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
    break
  }
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    continue
  }
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [sta::get_port_pin_error pin [get_ports $name]]
  }
  if {[load_count $pin]} {
    incr unannotated
  } else {
    incr unloaded
  }
}
close $listing
figure unannotated_drivers $unannotated
figure unloaded_drivers $unloaded
figure partially_unannotated_drivers $partial

# Constraint coverage
check_setup -verbose > $out/check_setup.rpt

# Path classes
# One search from the cells of each level keeps the worst path to every endpoint, and the
# endpoint's level then sorts it into a class.
proc level {pin} {
  set name [get_full_name $pin]
  set prefix [string range $name 0 [expr {[string first / $name] - 1}]]
  return [expr {$prefix in $::tiles ? $prefix : "top"}]
}

proc sort_paths {start from} {
  global side worst
  set ends [find_timing_paths -path_delay $side -from $from -endpoint_path_count 1 \
    -group_path_count 10000000]
  foreach end $ends {
    set pin [get_property $end endpoint]
    set finish [level $pin]
    if {$start eq "top"} {
      set class [expr {$finish eq "top" ? "top_only" : "top_to_tile"}]
    } elseif {$finish eq "top"} {
      set class tile_to_top
    } else {
      set class [expr {$finish eq $start ? "in_tile" : "tile_to_tile"}]
    }
    set slack [get_property $end slack]
    if {![info exists worst($class)] || $slack < [lindex $worst($class) 0]} {
      set worst($class) [list $slack $from $pin]
    }
  }
}

foreach tile $tiles {
  sort_paths $tile [get_cells $tile/*]
}
sort_paths top [concat [all_inputs] [get_cells -filter "ref_name != harrier_tile" *]]

foreach class {in_tile tile_to_tile tile_to_top top_to_tile top_only} {
  if {![info exists worst($class)]} {
    figure class_${class}_slack_ps none
    continue
  }
  lassign $worst($class) slack from pin
  figure class_${class}_slack_ps [format %.1f $slack]
  report_checks -path_delay $side -from $from -to $pin \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/class_$class.rpt
}
