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
  dict for {pin corners} $pins {
    dict set offsets [sta::get_full_name $pin] [expr {[dict get $corners ss] - $mean}]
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
  return $added
}
