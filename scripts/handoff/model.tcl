# Liberty model of harrier_top in a netlist of its own, as the chip reads it (OpenSTA)

source flow/platform.tcl
source scripts/handoff/common.tcl
set step $::env(HANDOFF_STEP)
set corner $::env(HANDOFF_CORNER)
set model $::env(HANDOFF_MODEL)

# Cells, SRAM and the model
# The SDC names the kit's buffer as the ports' driver and derates the SRAM's cells.
read_libraries $corner [macro_lib fakeram7_64x256] $model
read_verilog $::env(HANDOFF_BOUNDARY)
link_design harrier_top_boundary

if {$step eq "sdc"} {
  # The committed SDC without the clock pin's driver. Read before the tree, at_mean_arrival
  # gives '-clock clk', and the clock is propagated once written.
  set mode $::env(HANDOFF_MODE)
  set sdc constraints/harrier_top_$mode.sdc
  set text [read_text $sdc]
  if {[regsub -all -line {^set_driving_cell .*\[get_ports clk\]$} $text "" text] != 1} {
    error "$sdc has no single set_driving_cell line for clk"
  }
  set copy $::env(HANDOFF_WORK)/harrier_top_${mode}_${corner}_read.sdc
  write_text $copy $text
  read_sdc $copy
  write_sdc -no_timestamp -digits 2 $copy.written

  # Port delays against the clk pin
  # Sign-off counts the budgets from the clock at the register nearest the mean arrival,
  # its late arrival for -max and its early one for -min. Against the clk pin an input then
  # arrives that much later, and an output is due that much later.
  set header [dict create]
  foreach line [split [read_text $::env(HANDOFF_PORTS)] \n] {
    if {[llength $line] == 2 && ![string match {*\[*} [lindex $line 0]]} {
      dict set header {*}$line
    }
  }
  set early [dict get $header reference_early_ps]
  set late [dict get $header reference_late_ps]
  set lines [list \
    "# harrier_top, $mode mode, [string toupper $corner] corner (ps, fF)" \
    "# Port delays count from the clk pin. The budgets of $sdc count from the clock" \
    "# at [dict get $header reference_pin], which the routed block's clock reaches" \
    "# $early ps (early) to $late ps (late) after the clk pin at this corner; the mean over" \
    "# its registers is [dict get $header insertion_ps] ps. -max delays hold the late arrival, -min the early."]
  set shifted 0
  foreach line [split [read_text $copy.written] \n] {
    if {[string match "current_design *" $line]} continue
    if {[regexp {^set_(input|output)_delay (-?[0-9.]+) (.*)$} $line -> kind delay rest]} {
      if {[string match "*-reference_pin*" $rest]} {
        error "a port delay still names a reference pin: $line"
      }
      if {[regexp {(^| )-max( |$)} $rest]} {
        set sides max
      } elseif {[regexp {(^| )-min( |$)} $rest]} {
        set sides min
      } else {
        set sides {min max}
      }
      foreach side $sides {
        set arrival [expr {$side eq "max" ? $late : $early}]
        set offset [expr {$kind eq "input" ? $arrival : -$arrival}]
        set options [expr {[llength $sides] == 2 ? "-$side -add_delay $rest" : $rest}]
        lappend lines [format "set_%s_delay %.2f %s" $kind [expr {$delay + $offset}] $options]
        incr shifted
      }
      continue
    }
    lappend lines $line
    if {[string match "create_clock *" $line]} {
      lappend lines "set_propagated_clock \[get_clocks {clk}\]"
    }
  }
  if {$shifted == 0} {
    error "$copy.written holds no port delay"
  }

  # write_sdc leaves out derates on library cells, so those are taken over as written.
  set derates [regexp -all -inline -line {^set_timing_derate .*get_lib_cells.*$} [read_text $sdc]]
  if {![llength $derates]} {
    error "$sdc has no derate on a library cell"
  }
  lappend lines "" {*}$derates
  write_text $::env(HANDOFF_SDC) "[join $lines \n]\n"
  puts "$::env(HANDOFF_SDC): $shifted port delays moved by $early ps (min) and $late ps (max)"

} elseif {$step eq "check"} {
  read_sdc $::env(HANDOFF_SDC)
  # As the model was written, with scan_en free and no derates
  unset_case_analysis [get_ports scan_en]
  unset_timing_derate
  source scripts/handoff/ports.tcl
  write_port_slacks $::env(HANDOFF_PORTS_OUT) {}
  report_checks -path_delay max -format end -group_path_count 3
  report_checks -path_delay min -format end -group_path_count 3

} else {
  error "HANDOFF_STEP must be sdc or check, not $step"
}
