# OpenROAD session setup shared by every stage

set design $::env(FLOW_DESIGN)
set out $::env(FLOW_OUT)
source flow/platform.tcl
source flow/$design/setup.tcl
set_thread_count $::env(FLOW_THREADS)
file mkdir $out/reports

# Liberty warnings that the kit's files raise on every read
suppress_message STA 1212

# Physical views
proc read_physical_views {} {
  global tech_lef vt_flavours macro_cells hard_block_views
  read_lef $tech_lef
  foreach flavour $vt_flavours {
    read_lef [cell_lef $flavour]
  }
  foreach macro $macro_cells {
    read_lef [macro_lef $macro]
  }
  dict for {block views} $hard_block_views {
    read_lef [dict get $views lef]
  }
}

# Timing views
# Setup is judged with the slow views and hold with the fast ones, each corner
# in the same session, so that repair sees both.
proc read_timing_views {corners} {
  global vt_flavours macro_cells hard_block_views
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    set name [string tolower $corner]
    foreach lib [corner_libs $corner $vt_flavours] {
      read_liberty -corner $name $lib
    }
    foreach macro $macro_cells {
      read_liberty -corner $name [macro_lib $macro]
    }
    dict for {block views} $hard_block_views {
      read_liberty -corner $name [dict get $views $name]
    }
  }
}

proc load_design {database {corners {SS FF}}} {
  read_physical_views
  read_timing_views $corners
  if {[file extension $database] eq ".odb"} {
    read_db $database
  } else {
    read_verilog $database
    link_design $::design
  }
}

# Pins
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set members {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend members [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $members]
  }
  return $names
}

# The ports are spread evenly over the tracks of one layer between low and high (um) along
# one edge, in list order from north to south or from west to east.
proc spread_pins {ports side layer low high} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set low [ord::microns_to_dbu $low]
  set high [ord::microns_to_dbu $high]
  if {$side in {east west}} {
    set all [lreverse [$grid getGridY]]
  } else {
    set all [$grid getGridX]
  }
  set tracks {}
  foreach track $all {
    if {$track >= $low && $track <= $high} {
      lappend tracks $track
    }
  }
  set count [llength $ports]
  if {$count > [llength $tracks]} {
    error "$count pins do not fit on the [llength $tracks] $layer tracks of the $side edge"
  }
  set step [expr {$count > 1 ? double([llength $tracks] - 1) / ($count - 1) : 0.0}]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set depth 0.24
  set index 0
  foreach port $ports {
    set track [ord::dbu_to_microns [lindex $tracks [expr {int(round($index * $step))}]]]
    switch $side {
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $track] }
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $track] }
      south { set location [list $track [ord::dbu_to_microns [$die yMin]]] }
      north { set location [list $track [ord::dbu_to_microns [$die yMax]]] }
    }
    if {$side in {east west}} {
      set size [list $depth $width]
    } else {
      set size [list $width $depth]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

# Constraints
# The SDC is read with its warnings captured, and a name that matches nothing stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $messages]
  if {[llength $misses]} {
    error "$sdc names objects that do not exist:\n[join $misses \n]"
  }
}

# The flow leaves scan_en free, so that the shift paths into SI get hold repair, while
# sign-off holds it per mode. The enable itself switches only between shift cycles at
# 10 ns, which the shift mode checks, so it is not timed at the functional period here.
proc read_flow_constraints {} {
  read_constraints $::sdc_func
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Parasitics estimate
proc set_wire_parasitics {} {
  source $::platform/setRC.tcl
  source flow/$::design/clock.tcl
}

# Checks
proc check_supplies {stage} {
  global_connect
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::out/reports/${stage}_grid_$net.rpt
  }
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are unconnected, for example [lrange $loose 0 4]"
  }
}

# Pictures
# The picture is about 1,000 pixels wide. A heat map shows only data made in this session.
proc save_layout_image {name {heat_map ""}} {
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  set options [list -resolution [expr {$width / 1000.0}]]
  if {$heat_map ne ""} {
    lappend options -display_option [list "Heat Maps/$heat_map" true]
  }
  save_image {*}$options $::out/$name.png
}

# Reports
proc report_stage {stage {with_timing 1}} {
  set block [ord::get_db_block]
  set cells 0
  set flops 0
  set cell_area 0.0
  set used_area 0.0
  set block_area 0.0
  set by_flavour [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set block_area [expr {$block_area + $area}]
      continue
    }
    set used_area [expr {$used_area + $area}]
    if {[$master getType] ne "CORE"} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      incr flops
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr by_flavour $flavour
    }
  }
  set core_area [expr {[ord::dbu_to_microns 1] ** 2 * [[$block getCoreArea] area]}]
  set figures [list \
    cells $cells \
    flops $flops \
    cells_R [dict get $by_flavour R] \
    cells_L [dict get $by_flavour L] \
    cells_SL [dict get $by_flavour SL] \
    cell_area_um2 [format %.1f $cell_area] \
    core_area_um2 [format %.1f $core_area] \
    macro_area_um2 [format %.1f $block_area] \
    utilization_pct [format %.1f [expr {100.0 * $used_area / ($core_area - $block_area)}]]]
  if {$with_timing} {
    lappend figures \
      setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
      setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
      hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
      hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  }
  set handle [open $::out/reports/${stage}_figures.txt w]
  foreach {key value} $figures {
    puts $handle "$key $value"
    puts "$stage $key $value"
  }
  close $handle
  if {!$with_timing} return

  set report $::out/reports/${stage}_timing.txt
  utl::redirectFileBegin $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
  utl::redirectFileEnd
}
