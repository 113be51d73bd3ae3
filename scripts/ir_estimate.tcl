# Static drop of a top database with sign-off's resistances and sources, on loads of our own.
# Run from the project's root with FLOW_DESIGN, FLOW_OUT, PLATFORM_DIR and FLOW_THREADS set, and
#   IR_DB      database to read
#   IR_NETS    nets to analyse, comma separated (VDD,VSS)
#   IR_OUT     stem of the voltage files
#   IR_GRID    optional: a grid script that replaces the database's grid in this session
#   IR_WATTS   either a sign-off ir script, whose instance powers are taken as they are,
#   IR_CELL_MW or the top's own cells' total, spread by STA power at a uniform activity
#   IR_TILE_MW tile load (default 12.5); SRAMs draw 6 mW in the STA case

# A routed database from sign-off is read on its own. A placed one is read with the typical
# views, for STA power.
source flow/common.tcl
if {[info exists ::env(IR_WATTS)]} {
  read_db $::env(IR_DB)
} else {
  set hard_block_views [dict create harrier_tile [dict create \
    lef build/harrier_tile/harrier_tile.lef tt build/harrier_tile/harrier_tile_tt.lib]]
  load_design $::env(IR_DB) {TT}
  read_flow_constraints
}
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# Grid
if {[info exists ::env(IR_GRID)]} {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  pdngen -reset
  source $::env(IR_GRID)
}

# Loads
set tile_watts [expr {([info exists ::env(IR_TILE_MW)] ? $::env(IR_TILE_MW) : 12.5) * 1e-3}]
if {[info exists ::env(IR_WATTS)]} {
  namespace eval ::so {}
  set handle [open $::env(IR_WATTS)]
  while {[gets $handle line] >= 0} {
    if {[string match {set ::so::watts *} $line]} { eval $line }
  }
  close $handle
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq "harrier_tile"} {
      psm::set_inst_power $inst $scene $tile_watts
    } elseif {[dict exists $::so::watts $name]} {
      psm::set_inst_power $inst $scene [dict get $::so::watts $name]
    }
  }
} else {
  # Clock power follows the clock, not the data, so a cell that drives clock pins keeps its
  # STA power unscaled. Before the tree a driver of more than 50 of them carries its whole
  # net's switching, which the tree spreads, so it keeps only its internal power.
  set_power_activity -global -activity 0.1
  set data {}
  set clock 0.0
  set total 0.0
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getType] ne "CORE"} continue
    lassign [sta::instance_power $cell $scene] internal switching leakage watts
    set sinks 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getSigType] eq "CLOCK"} { incr sinks }
      }
    }
    if {$sinks > 50} {
      set watts [expr {$internal + $leakage}]
    }
    if {$sinks > 0} {
      psm::set_inst_power $inst $scene $watts
      set clock [expr {$clock + $watts}]
    } else {
      lappend data $inst $watts
      set total [expr {$total + $watts}]
    }
  }
  set scale [expr {($::env(IR_CELL_MW) * 1e-3 - $clock) / $total}]
  utl::report [format "ir: clock drivers %.2f mW, other cells %.2f mW at activity 0.1, scaled by %.3f" \
    [expr {$clock * 1e3}] [expr {$total * 1e3}] $scale]
  foreach {inst watts} $data {
    psm::set_inst_power $inst $scene [expr {$watts * $scale}]
  }
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      harrier_tile { psm::set_inst_power $inst $scene $tile_watts }
      fakeram7_64x256 { psm::set_inst_power $inst $scene 6.0e-3 }
    }
  }
}

# Analysis
# Sign-off's resistances, in ohm a square and a cut. The nets are fed at their M9 pins.
set resistances {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
  V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
dict for {layer ohms} $resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net [split $::env(IR_NETS) ,] {
  analyze_power_grid -net $net -voltage_file $::env(IR_OUT).$net.voltage.csv
}
