# Clock tree slew against its limits, one corner and one mode per session

source flow/common.tcl

set corner $::env(CLOCK_SLEW_CORNER)
set mode $::env(CLOCK_SLEW_MODE)
set database $::env(CLOCK_SLEW_DB)
set parasitics $::env(CLOCK_SLEW_SPEF)
set sdc [set sdc_$mode]
if {[info exists ::env(CLOCK_SLEW_SDC)] && $::env(CLOCK_SLEW_SDC) ne ""} {
  set sdc $::env(CLOCK_SLEW_SDC)
}
set session "[regsub {^harrier_} $design {}] $mode [string tolower $corner]"

# Design, constraints and parasitics
# Each mode's SDC is read as it stands, with scan_en held as sign-off holds it, and not
# through read_flow_constraints, which frees scan_en for repair.
set ::clock_tree_built 1
load_design $database $corner
read_constraints $sdc
read_spef $parasitics
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  error "the session's time unit is not 1 ps"
}

# SDC limit
# Only a design-wide set_max_transition is expected. Any other form stops the session,
# because the cross-check below would not know what to hold the pins to.
set handle [open $sdc]
set text [read $handle]
close $handle
set sdc_limit ""
foreach {line value target} [regexp -all -inline -line {^\s*set_max_transition\s+(\S+)\s+(.*?)\s*$} $text] {
  if {![string is double -strict $value] || $target ne {[current_design]}} {
    error "$sdc: cannot judge '$line'"
  }
  if {$sdc_limit eq "" || $value < $sdc_limit} {
    set sdc_limit $value
  }
}

# Library defaults
# STA applies a library's default_max_transition to output pins only. The SRAM's view
# states no limit on its clock pin except that default (0.227 ns), so the default is
# read from the file's header and held at the input pins of the library's cells as well.
set library_defaults [dict create]
proc library_default {library} {
  global library_defaults
  set file [get_property $library filename]
  if {[dict exists $library_defaults $file]} {
    return [dict get $library_defaults $file]
  }
  set handle [open $file]
  if {[file extension $file] eq ".gz"} {
    zlib push gunzip $handle
  }
  set scale ""
  set limit ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(} $line]} break
    regexp {^\s*time_unit\s*:\s*"([0-9.]+)(ps|ns)"} $line -> scale prefix
    regexp {^\s*default_max_transition\s*:\s*([^;\s]+)} $line -> limit
  }
  close $handle
  if {$limit ne ""} {
    if {$scale eq "" || ![string is double -strict $limit]} {
      error "$file: cannot read default_max_transition '$limit'"
    }
    set limit [expr {$limit * $scale * ($prefix eq "ns" ? 1000.0 : 1.0)}]
  }
  dict set library_defaults $file $limit
  return $limit
}

# Tree
# The walk goes from the clk port through buffers, inverters and the clock pin of each
# clock gate. Every other pin it reaches is a sink, and a sink that is not a clock pin
# means the clock passes through logic the walk does not follow.
set port [sta::get_port_pin_error port clk]
set tree [list $port]
set roles [dict create clk port]
set input_limits [dict create]
set sinks [dict create]
set strays {}
set open_outputs [dict create]
set nets [dict create]
set queue [list [[$port term] net]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [dict exists $nets $net]} continue
  dict set nets $net 1
  foreach pin [sta::net_load_pins $net] {
    set name [get_full_name $pin]
    lappend tree $pin
    if {[$pin is_top_level_port]} {
      dict set roles $name stray
      lappend strays $name
      continue
    }
    set instance [$pin instance]
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} {
      error "$name has no timing view"
    }
    dict set input_limits $name [library_default [$cell liberty_library]]
    set cell_name [$cell name]
    set pin_name [[$pin liberty_port] name]
    if {[$cell is_buffer] || [$cell is_inverter] || ([string match ICGx* $cell_name] && $pin_name eq "CLK")} {
      dict set roles $name input
      set pins [$instance pin_iterator]
      while {[$pins has_next]} {
        set output [$pins next]
        if {![$output is_driver]} continue
        lappend tree $output
        dict set roles [get_full_name $output] output
        if {[$output net] eq "NULL"} {
          dict set open_outputs [get_full_name $output] 1
        } else {
          lappend queue [$output net]
        }
      }
      $pins finish
    } elseif {[get_property $pin is_clock] || [get_property $pin is_register_clock]} {
      dict set roles $name sink
      dict incr sinks $cell_name/$pin_name
    } else {
      dict set roles $name stray
      lappend strays $name
    }
  }
}

# Parasitics coverage
# read_spef takes the file of another design or run without a word, so every driver in
# the tree that has a net must have parasitics. The open outputs of CTS's load cells
# have none to have.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set text [utl::redirectStringEnd]
set unannotated {}
foreach line [split $text \n] {
  if {[regexp {^ (\S+)$} $line -> name] && [dict exists $roles $name]
      && [dict get $roles $name] in {port output} && ![dict exists $open_outputs $name]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "$parasitics leaves [llength $unannotated] drivers of the clock tree without parasitics,\
    for example [lrange $unannotated 0 4]"
}

# STA limits
# One slew check over the whole design gives STA's limit at every pin that has one, the
# port and the open outputs of CTS's load cells included, which a check per net leaves out.
utl::redirectStringBegin
report_check_types -max_slew -max_count 1000000000 -no_line_splits
set text [utl::redirectStringEnd]
set limits [dict create]
set reported [dict create]
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((?:MET|VIOLATED)\)$} $line -> name limit slew slack]} continue
  if {![dict exists $roles $name]} continue
  foreach number [list $limit $slew $slack] {
    if {![string is double -strict $number]} {
      error "cannot read the slew check line '$line'"
    }
  }
  dict set limits $name $limit
  dict set reported $name $slew
}

# Slews
set rows {}
set unlimited {}
set unmeasured {}
foreach pin $tree {
  set name [get_full_name $pin]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  foreach number [list $rise $fall] {
    if {![string is double -strict $number]} {
      error "cannot read the slew '$number' at $name"
    }
  }
  set slew [expr {max($rise, $fall)}]
  if {$slew <= 0.0} {
    lappend unmeasured $name
  }

  set limit ""
  if {[dict exists $limits $name]} {
    set limit [dict get $limits $name]
    if {abs([dict get $reported $name] - $slew) > 0.011} {
      error "the slew check reports [dict get $reported $name] ps at $name, the pin's slew is $slew ps"
    }
  } elseif {$sdc_limit ne ""} {
    error "$name has no slew limit although $sdc sets $sdc_limit ps"
  }
  if {$sdc_limit ne "" && $limit > $sdc_limit + 0.005} {
    error "$name is held to $limit ps, above the SDC's $sdc_limit ps"
  }
  if {[dict exists $input_limits $name]} {
    set default [dict get $input_limits $name]
    if {$default ne "" && ($limit eq "" || $default < $limit)} {
      set limit $default
    }
  }

  if {$limit eq ""} {
    lappend unlimited $name
    lappend rows [list $name [dict get $roles $name] $rise $fall $slew "" ""]
  } else {
    lappend rows [list $name [dict get $roles $name] $rise $fall $slew $limit [expr {$limit - $slew}]]
  }
}

# Figures
set worst [lindex [lsort -real -decreasing -index 4 $rows] 0]
set judged [lsort -real -index 6 [lsearch -all -inline -not -exact -index 6 $rows ""]]
set over {}
set tightest ""
foreach row $judged {
  lassign $row name role rise fall slew limit slack
  if {$slew > $limit} {
    lappend over $row
  }
  if {$tightest eq "" || $limit < $tightest} {
    set tightest $limit
  }
}
set summary [format "%s clock_pins %d worst_ps %.1f limit_ps %s over %d" $session [llength $tree] \
  [lindex $worst 4] [expr {$tightest eq "" ? "none" : [format %.1f $tightest]}] [llength $over]]
if {[llength $judged]} {
  append summary [format " least_slack_ps %.1f" [lindex $judged 0 6]]
}

# Pin list
proc row_line {row} {
  lassign $row name role rise fall slew limit slack
  if {$limit eq ""} {
    return [format "%-60s %-6s %8.1f %8.1f %8s %8s" $name $role $rise $fall - -]
  }
  return [format "%-60s %-6s %8.1f %8.1f %8.1f %8.1f" $name $role $rise $fall $limit $slack]
}
set header [format "%-60s %-6s %8s %8s %8s %8s" Pin Role Rise Fall Limit Slack]

set handle [open $out/clock_pins.txt w]
puts $handle $header
foreach row [concat $judged [lsearch -all -inline -exact -index 6 $rows ""]] {
  puts $handle [row_line $row]
}
close $handle

# Session table
set handle [open $out/report.txt w]
puts $handle "Clock tree slew, $session"
puts $handle ""
puts $handle [format "%-24s %s" Database $database]
puts $handle [format "%-24s %s" Parasitics $parasitics]
puts $handle [format "%-24s %s" Constraints $sdc]
if {$sdc_limit eq ""} {
  puts $handle [format "%-24s %s" "SDC max transition" "none, so each pin is held to its Liberty max_transition only"]
} else {
  puts $handle [format "%-24s %s" "SDC max transition" "$sdc_limit ps, or the Liberty max_transition where smaller"]
}
set defaults {}
dict for {file limit} $library_defaults {
  if {$limit ne ""} {
    lappend defaults "[file rootname [file tail [regsub {\.gz$} $file {}]]] $limit"
  }
}
puts $handle [format "%-24s %s" "Library defaults (ps)" [join [lsort -unique $defaults] ", "]]
puts $handle ""
puts $handle [format "%-40s %8s" Pins Count]
puts $handle [format "%-40s %8d" "clock tree, all" [llength $tree]]
puts $handle [format "%-40s %8d" "  port" 1]
puts $handle [format "%-40s %8d" "  buffer, inverter and gate inputs" [dict size [dict filter $roles value input]]]
puts $handle [format "%-40s %8d" "  buffer, inverter and gate outputs" [dict size [dict filter $roles value output]]]
foreach kind [lsort [dict keys $sinks]] {
  puts $handle [format "%-40s %8d" "  sinks $kind" [dict get $sinks $kind]]
}
puts $handle [format "%-40s %8d" "  not clock pins" [llength $strays]]
puts $handle [format "%-40s %8d" "without a limit" [llength $unlimited]]
puts $handle [format "%-40s %8d" "without a slew" [llength $unmeasured]]
puts $handle [format "%-40s %8d" "over their limit" [llength $over]]
puts $handle ""
puts $handle [format "%-24s %.1f ps at %s" "Worst slew" [lindex $worst 4] [lindex $worst 0]]
if {[llength $judged]} {
  set least [lindex $judged 0]
  puts $handle [format "%-24s %.1f ps" "Tightest limit" $tightest]
  puts $handle [format "%-24s %.1f ps at %s (slew %.1f ps, limit %.1f ps)" "Least slack" \
    [lindex $least 6] [lindex $least 0] [lindex $least 4] [lindex $least 5]]
}
foreach {title names} [list "Not clock pins" $strays "Without a limit" $unlimited "Without a slew" $unmeasured] {
  if {[llength $names]} {
    puts $handle ""
    puts $handle "$title:"
    puts $handle [join $names \n]
  }
}
puts $handle ""
if {[llength $over]} {
  puts $handle "Pins over their limit (ps):"
  puts $handle $header
  foreach row $over {
    puts $handle [row_line $row]
  }
} else {
  puts $handle "No pin is over its limit."
}
close $handle

# Result
# The result is written last, so that a session that stops early leaves none.
set handle [open $out/result.txt w]
puts $handle $summary
puts $handle "sinks [tcl::mathop::+ 0 {*}[dict values $sinks]]"
puts $handle "strays [llength $strays]"
puts $handle "unlimited [llength $unlimited]"
puts $handle "unmeasured [llength $unmeasured]"
close $handle
puts $summary
