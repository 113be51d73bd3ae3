# harrier_top settings and changes of the ECO stage on the routed database

# Clock cells
# top-t's ECO stage swapped 436 cells to their L twins, among them the clock gates and leaf
# buffers on the worst paths' launching clocks, and its route then kept 426 violations, 413
# of them M2 spacing on the leaf clock nets of those gates (clknet_0_*, *group_clock,
# *_clock), at x = 100 to 115 um and 180 to 225 um, from its first attempt's second
# iteration to the 30th of its restart; the routing stage had left the same nets clean.
# top-s, whose repair resized 192 cells, 87 of them to the other flavour, kept 506 of the same
# kind. The cells of the clock network (every cell whose output is a clock pin: buffers,
# inverters, gates and delay cells below the clock pin) are marked dont_touch here, so that
# neither the swaps nor the repair change them, and their balance stays as the clock stage
# and the port registers' delays leave it.
proc eco_setup {} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[sta::is_clock [sta_pin $iterm]]} {
        $inst setDoNotTouch 1
        incr kept
        break
      }
    }
  }
  utl::report "eco: $kept cells of the clock network kept as they are"
}

# Port registers on the routed clock
# The clock stage balances its register groups on placement estimates, by which top-s's port
# registers stood within 23.0 ps of the mean at SS. On extraction sign-off found sector 11's
# front registers up to 47.25 ps ahead of the mean arrival of all registers, against its
# 47.17 ps (5% of the period), with six of them within 0.2 ps of that (top-s). Here the
# arrivals are measured as the port budgets measure them, on the routed SPEF, and each clock
# gate whose port registers stand more than the margin ahead of the mean at SS gets delay
# buffers in front of its clock pin, as the clock stage adds them, a step each, as many as
# bring its earliest port register within the margin without taking any of its registers
# more than the margin after the mean. Ungated groups are left alone.
set eco_port_margin_ps 35.0

# The clock gate that drives a register's clock pin through buffers, or ""
proc eco_clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![regexp {^BUF} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc eco_before {} {
  set margin [expr {$::eco_port_margin_ps * 1e-12}]
  set step [delay_step ss]
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means ss]

  # Offset of every register's clock pin from the mean at SS, by gate
  set offsets {}
  set objects {}
  dict for {pin corners} $pins {
    dict set offsets [sta::get_full_name $pin] [expr {[dict get $corners ss] - $mean}]
    dict set objects [sta::get_full_name $pin] $pin
  }
  set port_pins {}
  foreach pin [concat \
      [get_fanout -from [get_ports {in_* rst_n}] -endpoints_only -flat -trace_arcs timing] \
      [get_fanin -to [get_ports out_*] -startpoints_only -flat -trace_arcs timing]] {
    set clock_pin "[get_full_name [$pin instance]]/CLK"
    if {[dict exists $offsets $clock_pin]} {
      dict set port_pins $clock_pin 1
    }
  }
  set gates {}
  set members {}
  set block [ord::get_db_block]
  dict for {pin offset} $offsets {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      set inst [sta::sta_to_db_inst [[get_pins $pin] instance]]
    }
    set gate [eco_clock_gate [$inst findITerm [string range $pin [expr {$split + 1}] end]]]
    if {$gate eq ""} continue
    set key [$gate getName]
    dict lappend members $key [dict get $objects $pin]
    if {![dict exists $gates $key]} {
      dict set gates $key [dict create gate $gate latest -1 early 1]
    }
    dict with gates $key {
      set latest [expr {max($latest, $offset)}]
      if {[dict exists $port_pins $pin]} {
        set early [expr {min($early, $offset)}]
      }
    }
  }

  set added 0
  set index 0
  set worst 0.0
  dict for {key entry} $gates {
    dict with entry {}
    set worst [expr {min($worst, $early)}]
    if {$early >= -$margin} continue
    set count [expr {int(ceil((-$margin - $early) / $step))}]
    while {$count > 0 && $latest + $count * $step > $margin} {
      incr count -1
    }
    if {$count > 0} {
      # The gate is kept by eco_setup, which also holds its pins' nets.
      set kept [$gate isDoNotTouch]
      $gate setDoNotTouch 0
      set name eco_port_delay_[incr index]
      delay_chain [$gate findITerm CLK] $count $name
      $gate setDoNotTouch $kept
      # clock_buffer names each new net after its buffer. Verilog and SPEF give instances
      # and nets one name space: top-t's final netlist named eco_port_delay_1_1 twice, which
      # stopped sign-off's gate simulation, and its SPEF lost that net's parasitics.
      # The loop keeps a name of its own: top-u's stage counted it in the delay step's
      # variable, so every gate after the first saw a step of 2 s and got no buffer, and
      # sector 11's low gate, with port registers from -53.4 ps, was left to sign-off, which
      # found 32 of them over its 47.17 ps.
      for {set link 1} {$link <= $count} {incr link} {
        [$block findNet ${name}_$link] rename ${name}_${link}_net
      }
      incr added $count
      utl::report [format "eco: %s, port registers from %.1f ps, %d delay buffers" \
        $key [expr {$early * 1e12}] $count]
    }
  }
  utl::report [format "eco: %d port registers, earliest %.1f ps from the mean at SS, %d delay buffers at %d gates" \
    [dict size $port_pins] [expr {$worst * 1e12}] $added $index]
  incr added [eco_early_launch $gates $members $offsets]
  incr added [eco_held_wires]
  return $added
}

# Early launch where the inputs have slack to spare
# A gated group whose registers launch setup paths below the margin, while the paths into them
# keep more than a step beyond it, loses the delay buffers of the balance in front of its gate
# (clock_group_delay_*), one step at a time and at most two, as long as the paths it launches
# keep hold above the floor at FF, for the repair below to buffer, and its earliest register
# stays above the skew floor. Groups with port registers are the hook above's. On top-u's
# route SPEF the SRAM output registers (u_weights.u_sram.g_group[*]) stood 7 to 24 ps after
# the mean at SS behind two such buffers each, the SRAM reads into them had 649 ps of slack,
# their broadcast to sector 0 was the worst setup path (-45.6 ps; -7.5 ps after the ECO
# stage), and the least hold slack of the broadcast at FF was +26.0 ps (sector 11). What held those groups back were their scan
# successors in later groups (u_weights.sram_data[653]_reg to a sorter register's SI, +14.1 ps
# at FF), hops that a hold buffer at the SI pin repairs with no cost to setup.
set eco_launch_margin_ps 10.0
set eco_launch_hold_ps -30.0
set eco_launch_floor_ps -45.0
set eco_launch_steps 2

proc worst_path_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 1.0
  }
  return [[lindex $ends 0] slack]
}

# The balance's delay buffers in front of a gate, nearest the gate first
proc group_delay_chain {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match clock_group_delay_* [$inst getName]]} break
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

proc eco_early_launch {gates members offsets} {
  set margin [expr {$::eco_launch_margin_ps * 1e-12}]
  set hold_margin [expr {$::eco_launch_hold_ps * 1e-12}]
  set floor [expr {$::eco_launch_floor_ps * 1e-12}]
  set step_ss [delay_step ss]
  set step_ff [delay_step ff]
  set removed 0
  set groups 0
  dict for {key entry} $gates {
    # A gate with port registers is the port hook's
    if {[dict get $entry early] < 1} continue
    set gate [dict get $entry gate]
    set chain [group_delay_chain $gate]
    if {![llength $chain]} continue
    set clock_pins [dict get $members $key]
    set insts {}
    set earliest 1.0
    foreach pin $clock_pins {
      lappend insts [$pin instance]
      set earliest [expr {min($earliest, [dict get $offsets [sta::get_full_name $pin]])}]
    }
    set launch [worst_path_slack -from $clock_pins -path_delay max]
    if {$launch >= $margin} continue
    set capture [worst_path_slack -to $insts -path_delay max]
    set hold [worst_path_slack -from $clock_pins -path_delay min]
    set count 0
    while {$count < min($::eco_launch_steps, [llength $chain]) && \
        $launch + $count * $step_ss < $margin} {
      set next [expr {$count + 1}]
      if {$capture - $next * $step_ss < $margin || $hold - $next * $step_ff < $hold_margin || \
          $earliest - $next * $step_ss < $floor} break
      set count $next
    }
    utl::report [format "eco: %s launches at %.1f ps, captures at %.1f ps, hold %.1f ps, earliest %.1f ps: %d of %d delay buffers taken out" \
      $key [expr {$launch * 1e12}] [expr {$capture * 1e12}] [expr {$hold * 1e12}] \
      [expr {$earliest * 1e12}] $count [llength $chain]]
    if {!$count} continue
    set kept [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
      set output [[$buffer findITerm Y] getNet]
      set input [[$buffer findITerm A] getNet]
      $buffer setDoNotTouch 0
      set clock [$gate findITerm CLK]
      $clock disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      $clock connect $input
    }
    $gate setDoNotTouch $kept
    incr removed $count
    incr groups
  }
  utl::report "eco: $removed delay buffers taken out in front of $groups gates"
  return $removed
}

# Boundary wires near the slew limit
# The clock stage keeps each in_* and out_* wire across a tile whole (dont_touch), so that
# hold repair does not detour it, and repair cannot buffer it. Where the router took such a
# wire through the channel between tiles on M2 and M3, its far end came near or over the
# limit: top-u's net681, from input681 at the west edge to sector 11's data_low[8]_reg, 104
# um of M2 and 69 um of M3, read 348.1 ps on the route SPEF and 337.3 ps at sign-off against
# 320 ps, with a BUFx6f driving it. The wire's own RC sets most of that: on the same SPEF a
# BUFx12f, BUFx16f or BUFx24 gave 319.1, 315.0 and 311.8 ps. The driver of a held wire whose
# slew reaches 95% of the SDC's 320 ps at any pin takes the first of these, in the L flavour,
# that brings it below, or the last.
set eco_held_slew_ps 304.0
set eco_held_drivers {
  BUF {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  INV {INVx8_ASAP7_75t_L INVx11_ASAP7_75t_L INVx13_ASAP7_75t_L}
}

proc held_wire_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
  }
  return $worst
}

proc eco_held_wires {} {
  set resized 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
    set before [held_wire_slew $net]
    if {$before < $::eco_held_slew_ps} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set kind [string range [[$inst getMaster] getName] 0 2]
    if {![dict exists $::eco_held_drivers $kind]} {
      utl::report [format "eco: %s at %.1f ps, driver %s not resized" [$net getName] $before \
        [[$inst getMaster] getName]]
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach master [dict get $::eco_held_drivers $kind] {
      replace_cell $name $master
      set after [held_wire_slew $net]
      if {$after < $::eco_held_slew_ps} break
    }
    incr resized
    utl::report [format "eco: %s from %.1f to %.1f ps, driver %s" [$net getName] $before $after $master]
  }
  utl::report "eco: $resized drivers of held wires resized"
  return $resized
}