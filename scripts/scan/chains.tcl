# Scan chain trace, simulation netlist and bench setup of one level

proc fail {message} {
  puts "SCAN FAIL $message"
  exit 1
}

set database $::env(SCAN_DB)
set out $::env(SCAN_OUT)
if {![file readable $database]} {
  fail "cannot read $database"
}
read_db $database
set block [ord::get_db_block]
set design [$block getName]
file mkdir $out

# Bus widths by base name, 0 for a scalar
proc bus_widths {names} {
  set widths {}
  foreach name $names {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
    set width [expr {$bit eq "" ? 0 : $bit + 1}]
    if {![dict exists $widths $base] || [dict get $widths $base] < $width} {
      dict set widths $base $width
    }
  }
  return $widths
}

proc range_of {width} {
  return [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
}

# Chains of hardened blocks
# Each table comes from the block's own run of this script.
set block_chains {}
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
  foreach table $::env(SCAN_BLOCK_CHAINS) {
    set handle [open $table]
    foreach line [split [read $handle] \n] {
      if {[regexp {^chain (\S+) \d+ (\S+) (\S+) flops (\d+) latches (\d+) parity (\d)} $line -> master in_port out_port flops latches parity]} {
        dict set block_chains $master $out_port [list $in_port $flops $latches $parity]
      }
    }
    close $handle
  }
}

# Netlist
# Stitching leaves the old tie-off of a scan_out port on a net that still carries the port's
# name. write_verilog would print that net as the port, with a second driver, so such nets
# are renamed first.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    $net rename "orphan_[$net getName]"
  }
}

# A net that shares an instance's name (a lockup latch and its output) is renamed too,
# since Verilog gives both one name space.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$design.v

# Macro models
# The SRAM outputs stay low. No chain passes through a macro, and no capture prediction is
# made for a flop that one feeds.
set stubs [open $out/stubs.v w]
set stubbed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [dict exists $block_chains [$master getName]] || [$master getName] in $stubbed} continue
  lappend stubbed [$master getName]
  set outputs {}
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend pins [$mterm getName]
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [regsub {\[.*} [$mterm getName] {}]
    }
  }
  set widths [bus_widths $pins]
  puts $stubs "module [$master getName] ([join [dict keys $widths] {, }]);"
  dict for {base width} $widths {
    if {$base in $outputs} {
      puts $stubs "  output [range_of $width]$base;"
      puts $stubs "  assign $base = '0;"
    } else {
      puts $stubs "  input [range_of $width]$base;"
    }
  }
  puts $stubs "endmodule"
}
close $stubs

# Net tracing
proc driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB\d|INV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_latch {inst} {
  return [regexp {^D[HL]Lx} [[$inst getMaster] getName]]
}

# Returns the inversion count and the source behind buffers and inverters: a port, the
# output pin of another cell, or nothing.
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 256} {incr depth} {
    set from [driver $net]
    if {[lindex $from 0] ne "pin" || ![is_buffer [[lindex $from 1] getInst]]} {
      return [list $inversions {*}$from]
    }
    set inst [[lindex $from 1] getInst]
    incr inversions [is_inverter $inst]
    set net [[$inst findITerm [input_pin $inst]] getNet]
  }
  return [list $inversions]
}

# Chain trace
# Walking back from scan_out, a flop is entered at QN and left at SI, so each flop adds one
# inversion. Each flop of this level keeps the inversion count from its stored value to
# scan_out and the number of flops behind it.
proc trace_chain {chain in_port out_port} {
  global block block_chains
  set net [[$block findBTerm $out_port] getNet]
  set pin $out_port
  set inversions 0
  set flops 0
  set latches 0
  set members {}
  for {set steps 0} {$steps < 1000000} {incr steps} {
    set from [driver $net]
    if {$from eq {}} {
      fail "chain $chain: $pin is not driven, $flops flops from $out_port"
    }
    if {[lindex $from 0] eq "port"} {
      if {[lindex $from 1] ne $in_port} {
        fail "chain $chain: $out_port traces back to [lindex $from 1], not to $in_port"
      }
      return [list $flops $latches [expr {$inversions % 2}] $members]
    }
    set iterm [lindex $from 1]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst]} {
      incr inversions [expr {$output eq "QN"}]
      lappend members [list $inst [expr {$inversions % 2}] $flops]
      incr flops
      set input SI
    } elseif {[is_latch $inst]} {
      incr latches
      set input D
    } elseif {[dict exists $block_chains $master $output]} {
      lassign [dict get $block_chains $master $output] input inner_flops inner_latches parity
      incr flops $inner_flops
      incr latches $inner_latches
      incr inversions $parity
    } elseif {[is_buffer $inst]} {
      incr inversions [is_inverter $inst]
      set input [input_pin $inst]
    } else {
      fail "chain $chain: the path from $out_port passes through [$inst getName] ($master/$output)"
    }
    set pin "[$inst getName]/$input"
    set net [[$inst findITerm $input] getNet]
  }
  fail "chain $chain: no scan_in port within a million steps from $out_port"
}

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
  fail "$design has no scan_in ports"
}

# Position 1 is next to scan_in. A flop's stored value is the bit that was shifted in,
# inverted once for each inversion between scan_in and the flop.
set table [open $out/chains.txt w]
set position {}
set lengths {}
set parities {}
foreach chain $chains {
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  lassign [trace_chain $chain $in_port $out_port] flops latches parity members
  if {$flops == 0} {
    fail "chain $chain: no flops between $in_port and $out_port"
  }
  puts $table "chain $design $chain $in_port $out_port flops $flops latches $latches parity $parity"
  puts "chain $chain: $in_port to $out_port, $flops flops, $latches lockup latches, [expr {$parity ? "inverting" : "not inverting"}]"
  lappend lengths $flops
  lappend parities $parity
  foreach member $members {
    lassign $member inst to_out behind
    dict set position [$inst getName] [list $chain [expr {$flops - $behind}] [expr {$parity ^ $to_out}]]
  }
}
close $table

# Flops off the chains
set loose {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $position [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  fail "[llength $loose] scan flops are on no chain, for example [lrange $loose 0 2]"
}

# Stimulus ports
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] eq "INPUT" && ![regexp {^(clk|rst_n|scan_en|scan_in\[)} $name]} {
    lappend inputs $name
  } elseif {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* $name]} {
    lappend outputs $name
  }
}
set stimulus_bits 0
set offsets {}
dict for {base width} [bus_widths [lsort -dictionary $inputs]] {
  dict set offsets $base [list $stimulus_bits $width]
  incr stimulus_bits [expr {max($width, 1)}]
}

proc stimulus_bit {name} {
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  return [expr {[lindex [dict get $::offsets $base] 0] + ($bit eq "" ? 0 : $bit)}]
}

# Capture predictions
# A flop on the bare clock whose D comes through buffers and inverters from a port, a tie or
# another flop takes a known value in a single capture cycle, with rst_n high, scan_en low
# and the other inputs from the stimulus vector. A check holds chain, position, kind
# (0 constant, 1 stimulus bit, 2 flop), source chain, source position or bit, and inversion.
set checks {}
set listing [open $out/predictions.txt w]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  lassign [source_of [[$inst findITerm CLK] getNet]] clock_inversions kind clock_source
  if {$kind ne "port" || $clock_source ne "clk" || $clock_inversions % 2} continue

  lassign [dict get $position [$inst getName]] chain place from_in
  lassign [source_of [[$inst findITerm D] getNet]] inversions kind source
  set flip [expr {($inversions + $from_in) % 2}]
  set check {}
  if {$kind eq "port"} {
    switch $source {
      rst_n   { set check [list 0 0 0 [expr {$flip ^ 1}]] }
      scan_en { set check [list 0 0 0 $flip] }
      clk     {}
      default { set check [list 1 0 [stimulus_bit $source] $flip] }
    }
  } elseif {$kind eq "pin"} {
    set source_inst [$source getInst]
    set pin [[$source getMTerm] getName]
    set source [$source_inst getName]
    if {[is_scan_flop $source_inst] && $pin eq "QN"} {
      lassign [dict get $position $source] source_chain source_place source_from_in
      set check [list 2 $source_chain $source_place [expr {$flip ^ $source_from_in ^ 1}]]
    } elseif {[regexp {^TIE(HI|LO)} [[$source_inst getMaster] getName] -> level]} {
      set check [list 0 0 0 [expr {$flip ^ ($level eq "HI")}]]
    }
  }
  if {[llength $check]} {
    lappend checks [list $chain $place {*}$check]
    puts $listing "chain $chain position $place [$inst getName] from $source"
  }
}
close $listing
puts "capture predictions: [llength $checks] flops"

# Bench setup
set setup [open $out/bench_setup.svh w]
puts $setup "`define SCAN_DUT $design"
puts $setup "localparam int CHAINS = [llength $chains];"
puts $setup "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $setup "localparam bit PARITY \[CHAINS\] = '{[join $parities {, }]};"
puts $setup "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $setup "localparam int STIMULUS_BITS = [expr {max($stimulus_bits, 1)}];"
puts $setup "localparam int CHECKS = [expr {max([llength $checks], 1)}];"
puts $setup "localparam bit HAS_CHECKS = [expr {[llength $checks] > 0}];"
set packed {}
foreach check $checks {
  lappend packed [format "64'h%02x%05x%x%02x%05x%x" {*}$check]
}
puts $setup "localparam bit \[63:0\] CHECK \[CHECKS\] = '{[join [expr {[llength $packed] ? $packed : "64'h0"}] {, }]};"
puts $setup "logic \[STIMULUS_BITS-1:0\] stimulus;"
dict for {base entry} $offsets {
  lassign $entry offset width
  puts $setup "logic [range_of $width]$base;"
  puts $setup "assign $base = stimulus\[[expr {$offset + max($width, 1) - 1}]:$offset\];"
}
dict for {base width} [bus_widths $outputs] {
  puts $setup "wire [range_of $width]$base;"
}
close $setup

# Broken chain
# For the negative test, the middle flop of one chain takes its scan input from its own
# output once the bench has been set up for the intact chain, and the netlist is written again.
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne ""} {
  set broken ""
  dict for {name entry} $position {
    lassign $entry chain place
    if {$chain == $::env(SCAN_BREAK) && $place == [lindex $lengths [lsearch $chains $chain]] / 2} {
      set broken [$block findInst $name]
    }
  }
  if {$broken eq ""} {
    fail "chain $::env(SCAN_BREAK) has no flop of this level to break"
  }
  set si [$broken findITerm SI]
  $si disconnect
  $si connect [[$broken findITerm QN] getNet]
  write_verilog -remove_cells $physical $out/$design.v
  puts "scan: chain $::env(SCAN_BREAK) broken at [$broken getName]"
}
puts "scan: wrote $out/$design.v and the bench setup"
