# Yosys synthesis of one level, run as: yosys -c flow/synth.tcl

set design $::env(FLOW_DESIGN)
set out $::env(FLOW_OUT)
source flow/platform.tcl
source flow/$design/setup.tcl

# Slow-corner Liberty
# ABC cannot read compressed Liberty, so the slow views are unpacked under build/.
file mkdir $out/lib $out/reports
set synth_libs {}
foreach flavour $synth_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set source [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]] 0]
    set copy $out/lib/[file tail [regsub {\.gz$} $source {}]]
    if {[file extension $source] eq ".gz"} {
      exec gzip -dc $source > $copy
    } else {
      file copy -force $source $copy
    }
    lappend synth_libs $copy
  }
}
set lib_args {}
foreach lib $synth_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# Cells and macros as black boxes
foreach lib $synth_libs {
  yosys read_liberty -lib $lib
}
foreach macro $macro_cells {
  yosys read_liberty -lib [macro_lib $macro]
}

# Hardened blocks
# A block is elaborated alone and emptied, and the file that declares it stays out of the
# level's own read, so that slang instantiates the black box.
set level_files $rtl_files
foreach block $hard_blocks {
  yosys read_slang {*}$rtl_files --top $block
  yosys blackbox $block
  foreach file $rtl_files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp "(^|\n)\\s*module\\s+$block\\M" $text]} {
      set level_files [lsearch -all -inline -not -exact $level_files $file]
    }
  }
}

# Elaboration
yosys read_slang {*}$level_files --top $design
yosys hierarchy -check -top $design

# Generic synthesis
yosys synth -top $design -flatten -noabc
yosys opt_clean -purge

# Register names
# Each flop is named after the bit that it drives before mapping, so that the netlist keeps
# the RTL's register names for equivalence and for the scan scripts.
yosys splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops
# Only the primary flavour's SEQ view is offered, so every register becomes a
# DFFHQNx1 of that flavour, the one cell whose scan twin (SDFHx1) the swap script knows.
set flop_lib [lsearch -inline -glob $synth_libs "*SEQ_${primary_vt}VT_SS*"]
set flop_dont_use_args {}
foreach pattern $flop_dont_use {
  lappend flop_dont_use_args -dont_use $pattern
}
yosys dfflibmap -liberty $flop_lib {*}$flop_dont_use_args
yosys opt

# Logic
yosys abc -D $abc_delay_ps {*}$lib_args {*}$dont_use_args
yosys opt_clean -purge

# Constants and feedthroughs
yosys setundef -zero
yosys hilomap -hicell TIEHIx1_ASAP7_75t_$primary_vt H -locell TIELOx1_ASAP7_75t_$primary_vt L
yosys insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y
yosys opt_clean -purge
yosys check -assert -noinit

# Only mapped cells may remain
yosys select -assert-none {t:$_*}
yosys write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v.tmp

# Reports
yosys tee -q -o $out/reports/synth_stat.txt stat {*}$lib_args
set handle [open $out/reports/synth_stat.txt]
set stat [read $handle]
close $handle
regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} $stat -> area
set cells 0
set flops 0
array set by_flavour {R 0 L 0 SL 0}
foreach {line count cell} [regexp -all -inline -line {^\s+([0-9]+)\s+(?:[0-9.eE+-]+\s+)?(\S+_ASAP7_75t_\S+)\s*$} $stat] {
  incr cells $count
  if {[string match DFFHQN* $cell]} {
    incr flops $count
  }
  regexp {_ASAP7_75t_(\S+)$} $cell -> flavour
  incr by_flavour($flavour) $count
}
set summary [open $out/reports/synth_summary.txt w]
puts $summary "design $design"
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "area_um2 $area"
foreach flavour {R L SL} {
  puts $summary "cells_$flavour $by_flavour($flavour)"
}
close $summary
yosys log [exec cat $out/reports/synth_summary.txt]

file rename -force $out/1_synth.v.tmp $out/1_synth.v
