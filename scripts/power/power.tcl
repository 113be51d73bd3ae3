# Standard-cell power of one level at TT from the activity of a gate-level run

set platform $::env(PLATFORM_DIR)
set source $::env(POWER_SOURCE)
set design $::env(POWER_DESIGN)
set vcd $::env(POWER_VCD)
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
# A placed database gets the flow's own estimate from placement. A synthesized
# netlist has no wires, so its switching power covers pin loads only.
if {[file extension $source] eq ".odb"} {
  source $platform/setRC.tcl
  if {[file exists flow/$design/clock.tcl]} {
    source flow/$design/clock.tcl
  }
  estimate_parasitics -placement
}

# Activity
read_vcd -scope $scope $vcd
report_activity_annotation

puts "POWER_REPORT_BEGIN"
report_power -digits 6
puts "POWER_REPORT_END"
