# Registers without a clock on the edge that they act on
# Read by the constraint check of the flow and by the flat timing sessions, after an SDC
# that sources the sign-off's sdc.tcl (which defines ::clock_arrival).

# The full names of the clock pins of registers that no clock reaches on their active edge.
# Behind a stopped clock gate the other edge can still arrive, so any arrival is not enough.
proc unclocked_register_pins {} {
  sta::worst_slack_cmd max
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edges [::clock_arrival::active_edge $vertex]
    if {$edges eq ""} {
      set edges {rise fall}
    }
    set clocked 0
    foreach edge $edges {
      if {[dict size [::clock_arrival::edges $vertex $edge max]]} {
        set clocked 1
      }
    }
    if {!$clocked} {
      lappend unclocked [get_full_name $pin]
    }
  }
  return $unclocked
}
