# Standard-cell power of one level at TT from the activity of a gate-level run

set platform $::env(PLATFORM_DIR)
set source $::env(POWER_SOURCE)
set design $::env(POWER_DESIGN)
set vcd [expr {[info exists ::env(POWER_VCD)] ? $::env(POWER_VCD) : {}}]
set scope $::env(POWER_SCOPE)
set libs $::env(POWER_LIBS)

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
if {[info exists ::env(POWER_BLOCK_LEF)]} {
  read_lef $::env(POWER_BLOCK_LEF)
}

# The kit's Liberty raises this warning on every read
suppress_message STA 1212

foreach lib [lsort [glob $libs/*.lib]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
# The tile's own model only links the top. It carries no power, so the tiles
# count as macros without power here and are added from their own runs.
if {[info exists ::env(POWER_BLOCK_LIB)]} {
  read_liberty $::env(POWER_BLOCK_LIB)
}

if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  read_verilog $source
  link_design $design
}

# Constraints
if {[info exists ::env(POWER_SDC)]} {
  read_sdc $::env(POWER_SDC)
} else {
  create_clock -name clk -period 943.4 [get_ports clk]
  set_case_analysis 0 [get_ports scan_en]
}

# Wires
# A placed database gets the flow's own estimate from placement, a routed one
# its extracted parasitics. A synthesized netlist has no wires, so its
# switching power covers pin loads only.
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
} elseif {[file extension $source] eq ".odb"} {
  source $platform/setRC.tcl
  if {[file exists flow/$design/clock.tcl]} {
    source flow/$design/clock.tcl
  }
  estimate_parasitics -placement
}

# A database after the clock tree has its clock propagated through the tree's cells
if {[info exists ::env(POWER_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}

if {[info exists ::env(POWER_GROUPS)]} {
  source [file dirname [info script]]/groups.tcl
  set block [ord::get_db_block]
  set groups [power_groups $block]
  array set scene_keys {}
  set scene [sta::parse_scene scene_keys]
  set members {}
  foreach inst [get_cells *] {
    set name [[sta::sta_to_db_inst $inst] getName]
    if {[dict exists $groups $name]} {
      dict lappend members [dict get $groups $name] $inst
    }
  }
  dict for {group cells} $members {
    puts "GROUP_CELLS [llength $cells] $group"
  }
}

# Activity, one dump or a list of tagged dumps read in turn into the same design
if {[info exists ::env(POWER_VCDS)]} {
  set dumps [split [string trim [read [open $::env(POWER_VCDS)]]] "\n"]
} else {
  set dumps [list "run $vcd"]
}
foreach line $dumps {
  lassign $line tag dump

  # Each dump starts from no activity, so that nothing of the one before is kept
  foreach pin [get_pins -hierarchical *] {
    sta::unset_power_pin_activity $pin
  }
  foreach port [get_ports *] {
    sta::unset_power_pin_activity [sta::get_port_pin $port]
  }
  read_vcd -scope $scope $dump
  puts "POWER_RUN $tag"
  report_activity_annotation

  puts "POWER_REPORT_BEGIN"
  report_power -digits 6
  if {[info exists members]} {
    dict for {group cells} $members {
      set sums {0 0 0 0}
      foreach inst $cells {
        set sums [lmap sum $sums part [sta::instance_power $inst $scene] {expr {$sum + $part}}]
      }
      puts "GROUP [join $sums { }] $group"
    }
  }
  puts "POWER_REPORT_END"
}
