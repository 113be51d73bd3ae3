# Hand-off netlist of one level read back and linked (OpenSTA)

source flow/platform.tcl
source scripts/handoff/common.tcl
set level $::env(HANDOFF_LEVEL)
set netlist $::env(HANDOFF_NETLIST)
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# Views
if {$level eq "harrier_top"} {
  read_libraries ss [macro_lib fakeram7_64x256] $::env(HANDOFF_TILE_LIB)
} else {
  read_libraries ss
}

# Read and link
# A cell that no view defines must stop the link rather than become a black box, and a pin
# that its view lacks must not pass as a warning.
sta::redirect_string_begin
set linked [expr {![catch {
  read_verilog $netlist
  link_design -no_black_boxes $level
} message]}]
set log [sta::redirect_string_end]
puts -nonewline $log
if {!$linked} {
  fail "$netlist does not link: $message"
}
foreach line [split $log \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "link: $line"
  }
}
if {!$linked} {
  puts "NETLIST FAIL $level: $failures findings"
  exit 1
}

# Instances of the macros
set counts [dict create]
foreach instance [get_cells *] {
  dict incr counts [get_property $instance ref_name]
}
foreach {master expected} $::env(HANDOFF_MACROS) {
  set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
  if {$found != $expected} {
    fail "$found instances of $master, $expected expected"
  }
}

# Ports against the level's LEF or Liberty view
set ports {}
foreach port [get_ports *] {
  lappend ports [get_full_name $port]
}
set view $::env(HANDOFF_PORT_VIEW)
set view_text [read_text $view]
if {[string match *.lef $view]} {
  set names [regexp -all -inline -line {^  PIN (\S+)$} $view_text]
  set names [dict values $names]
} else {
  set names {}
  foreach {all name} [regexp -all -inline -line {^\s+pin\s*\(\s*"?([^")]+)"?\s*\)} $view_text] {
    lappend names $name
  }
}
set names [lsearch -all -inline -not -regexp $names {^(VDD|VSS)$}]
set missing [lmap name $names {expr {$name in $ports ? [continue] : $name}}]
set extra [lmap name $ports {expr {$name in $names ? [continue] : $name}}]
if {[llength $missing]} {
  fail "[llength $missing] pins of $view are no netlist port, for example [lrange $missing 0 3]"
}
if {[llength $extra]} {
  fail "[llength $extra] netlist ports are not in $view, for example [lrange $extra 0 3]"
}

# Parasitics
# Every driver whose net has a load must be annotated. The unannotated ones that the report
# lists are outputs left open (tree dummy loads, spare outputs), which have no net.
read_spef $::env(HANDOFF_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no annotation count in: $annotation"
}
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {![llength $net] || $net eq "NULL"} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  set outputs [get_ports -quiet -of_objects $net]
  if {[llength $loads] + [llength $outputs]} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  fail "[llength $loaded] loaded drivers without parasitics from $::env(HANDOFF_SPEF), for example [lrange $loaded 0 3]"
}
puts "$unannotated drivers without parasitics, [llength $loaded] of them with a load"

# Hand-off SDC files
# Each is read onto the netlist in turn and must name nothing that is missing. Their port
# delays add up, which matters to no check here.
foreach sdc [expr {[info exists ::env(HANDOFF_SDCS)] ? $::env(HANDOFF_SDCS) : {}}] {
  sta::redirect_string_begin
  set read [expr {![catch {read_sdc $sdc} message]}]
  set log [sta::redirect_string_end]
  if {!$read} {
    fail "$sdc does not read: $message"
  }
  foreach line [split $log \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      fail "$sdc: $line"
    }
  }
  puts "$sdc read"
}

puts "[llength [get_cells *]] instances, [llength $ports] ports, macros:\
  [dict filter $counts script {master count} {expr {[lsearch -exact $::env(HANDOFF_MACROS) $master] >= 0}}]"
if {$failures} {
  puts "NETLIST FAIL $level: $failures findings"
  exit 1
}
puts "NETLIST PASS $level"
