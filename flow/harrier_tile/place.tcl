# harrier_tile placement hooks

# Weight input register
# wt_data arrives 650 ps into the cycle, which leaves 265 ps for the port buffer, the reset
# gate and the input register's setup. Left alone, the placer spreads the register over the
# whole tile (half of it more than 54 um from its pins), so global placement keeps the
# register, its reset gates, its clock gates and their enable logic in a band along the pin
# edge. The band is dropped before the port buffers go in, so that they and the repair
# buffers can stand beside the register.
set weight_band_width 9.0

proc global_placement_before {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block weight_inputs]
  odb::dbBox_create $region [expr {[$core xMax] - [ord::microns_to_dbu $::weight_band_width]}] \
    [$core yMin] [$core xMax] [$core yMax]
  set group [odb::dbGroup_create $region weight_inputs]
  foreach cell [get_fanout -from [get_ports wt_*] -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      $group addInst $inst
    }
  }
  utl::report "place: [llength [$group getInsts]] weight input cells held within\
    $::weight_band_width um of the pin edge"
}

proc global_placement_after {} {
  set block [ord::get_db_block]
  set group [$block findGroup weight_inputs]
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
