# Flat timing of harrier_top with the tile netlists linked in, one mode and one corner

source [file join [file dirname [info script]] load.tcl]
set check [expr {$side eq "min" ? "hold" : "setup"}]

# Totals
figure ${check}_worst_slack_ps [format %.1f [worst_slack -$side]]
figure ${check}_wns_ps [format %.1f [expr {min(0.0, [worst_slack -$side])}]]
figure ${check}_tns_ps [format %.1f [total_negative_slack -$side]]
figure ${check}_violating_endpoints [sta::endpoint_violation_count $side]
report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/worst_paths.rpt

# Register clocks
source flow/unclocked.tcl
set registers [llength [all_registers -clock_pins]]
set unclocked [unclocked_register_pins]
set unclocked_in_tiles 0
foreach name $unclocked {
  if {[string first / $name] >= 0 && [lindex [split $name /] 0] in $tiles} {
    incr unclocked_in_tiles
  }
}
set listing [open $out/unclocked.rpt w]
foreach name [lsort $unclocked] {
  puts $listing $name
}
close $listing
figure registers $registers
figure unclocked_registers [llength $unclocked]
figure unclocked_tile_registers $unclocked_in_tiles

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
