# Simulation netlist of one level and the share of its flops behind clock gates

set platform $::env(PLATFORM_DIR)
set source $::env(POWER_SOURCE)
set design $::env(POWER_DESIGN)
set out $::env(POWER_OUT)

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
if {[info exists ::env(POWER_BLOCK_LEF)]} {
  read_lef $::env(POWER_BLOCK_LEF)
}

if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  # A synthesized netlist is linked against the LEF masters only.
  read_verilog $source
  link_design $design
}
set block [ord::get_db_block]

# Netlist for the gate-level simulation
# Scan stitching leaves the old tie-off of each scan_out on a net of the port's
# name that no longer reaches the port. write_verilog would print that net as
# the port and give it a second driver, so such nets are renamed in memory.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    puts "renamed orphan net [$net getName]"
    $net rename "orphan_[$net getName]"
  }
}

# A lockup latch shares its name with its output net, which Verilog does not allow.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# Taps, fillers and other cells without logic are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$design.v

# Clock gating
# A flop counts as gated when the net at its clock pin is driven by an ICG output,
# possibly through buffers and inverters. Any other driver, the clk port first of
# all, makes it ungated.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return open
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return open
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} {
      return gate
    }
    if {![regexp {^(BUF|INV|HB)} $name]} {
      return [lindex [split $name _] 0]
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
  }
  return loop
}

set flops 0
set gated 0
set ungated {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $name]} {
    continue
  }
  incr flops
  set origin [clock_source [[$inst findITerm CLK] getNet]]
  if {$origin eq "gate"} {
    incr gated
  } else {
    lappend ungated "[$inst getName] $origin"
  }
}

set report [open $out/$design.gating w]
puts $report "flops $flops"
puts $report "gated $gated"
foreach line [lsort $ungated] {
  puts $report "ungated $line"
}
close $report
puts "gated flops of $design: $gated of $flops"
