# harrier_top linked flat with its tiles, parasitics and constraints, one mode and one corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set tag [string tolower ${mode}_$corner]
set side [expr {$corner eq "FF" ? "min" : "max"}]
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

# Scan enable
# The shift SDC holds scan_en on the scan flops' SE pins. The negative check of the clock
# (FLAT_PORT_SCAN_CASE) holds it on the port instead, which stops every clock gate.
if {[info exists ::env(FLAT_PORT_SCAN_CASE)] && $::env(FLAT_PORT_SCAN_CASE)} {
  set_case_analysis 1 [get_ports scan_en]
}
figure mean_clock_arrival_ps [format %.1f [mean_clock_arrival clk]]
