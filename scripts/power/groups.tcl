# Power groups of one level, by register name and by the cells each register drives

# Register groups, first match wins, names without escapes
set register_rules(harrier_tile) {
  {input register} {^(g_layer1_weights|layer[123]_weights|layer[12]_thresholds|row)\[}
  {zone former} {^(hit_data_q|hit_cancel_q|u_zones\.|u_layer1\.activations)}
  {zone datapath} {^(u_layer[123]\.|layer[123]_outputs|layer3_counts)}
  {classifier and arbiter} {^(u_classifier\.|u_arbiter\.|quality|class_index|cand_data|candidate)}
  {control} {.}
}
set register_rules(harrier_top) {
  {SRAM output register} {^u_weights\.sram_data}
  {tile controls} {^(u_weights\.g_tile|tile_row|tile_enable|tile_valid)}
  {sequencer and configuration} {^(u_weights|u_config|u_wram|staged_|ram_|active_set|number_value|crossing_number)}
  {sector fronts} {^(g_sector|in_)}
  {sorter and output} {^(u_sorter|u_out|out_)}
  {control} {.}
}

# Repeaters after a register of these groups, and the first gates that they
# feed, count as the register's fan-out
set fanout_groups(harrier_tile) {{input register} {input fan-out}}
set fanout_groups(harrier_top) {{SRAM output register} {spine distribution}}

# Gates and repeaters in front of these registers count apart from the registers
set input_groups(harrier_tile) {{input register} {input register D side}}
set input_groups(harrier_top) {}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL)} $master]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master]
}

proc register_group {inst} {
  global register_rules design
  set name [plain_name $inst]
  foreach {group pattern} $register_rules($design) {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# Group of the first registers or ports that a cell's outputs reach
proc load_group {inst} {
  global load_memo
  set key [$inst getName]
  if {[info exists load_memo($key)]} {
    return $load_memo($key)
  }
  set load_memo($key) control
  set result ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      set result outputs
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      set master [[$next getMaster] getName]
      if {[[$next getMaster] getType] eq "BLOCK"} {
        set result [expr {[string match fakeram* $master] ? {SRAM inputs} : {tile ports}}]
      } elseif {[is_register $master]} {
        set result [register_group $next]
      } elseif {![string match ICG* $master]} {
        set result [load_group $next]
      }
      if {$result ne ""} {
        break
      }
    }
    if {$result ne ""} {
      break
    }
  }
  if {$result eq ""} {
    set result control
  }
  set load_memo($key) $result
  return $result
}

# Cells under one clock gate, named after the group of the registers they clock
proc gated_tree {net} {
  set cells {}
  set group ""
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
      }
      if {[is_register [[$inst getMaster] getName]]} {
        if {$group eq ""} {
          set group [register_group $inst]
        }
        continue
      }
      lappend cells [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $cells $group]
}

# Clock network, from the clk port through the trunk to the clock gates and
# the trees below them
proc clock_cells {block} {
  set cells {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getMTerm] eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_register $master] || [dict exists $cells [$inst getName]] || [[$inst getMaster] getType] eq "BLOCK"} {
        continue
      }
      if {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        dict set cells [$inst getName] {clock gates}
        lassign [gated_tree [[$inst findITerm GCLK] getNet]] below group
        foreach name $below {
          dict set cells $name "clock to $group"
        }
        continue
      }
      dict set cells [$inst getName] {clock trunk}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

# Group of a gate or repeater. A repeater takes the group of the register or
# gate that it repeats, a gate fed by a listed register is that register's
# fan-out, and any other gate goes with the registers that it feeds.
proc logic_group {inst} {
  global groups fanout inputs_of
  set key [$inst getName]
  if {[dict exists $groups $key]} {
    return [dict get $groups $key]
  }
  set master [[$inst getMaster] getName]
  set group ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set source [driver_of $iterm]
    while {$source ne "" && [is_repeater [[$source getMaster] getName]] && ![dict exists $groups [$source getName]]} {
      set input ""
      foreach other [$source getITerms] {
        if {[$other isInputSignal]} {
          set input $other
        }
      }
      set source [expr {$input eq "" ? "" : [driver_of $input]}]
    }
    if {$source eq ""} {
      continue
    }
    set source_master [$source getMaster]
    if {[$source_master getType] eq "BLOCK"} {
      continue
    }
    if {[is_register [$source_master getName]] || [dict exists $groups [$source getName]]} {
      set source_group [dict get $groups [$source getName]]
    } elseif {[is_repeater $master]} {
      set source_group [logic_group $source]
    } else {
      continue
    }
    if {[dict exists $fanout $source_group]} {
      set group [dict get $fanout $source_group]
      break
    }
    if {[is_repeater $master]} {
      set group $source_group
    }
  }
  if {$group eq ""} {
    set group [load_group $inst]
    if {[dict exists $inputs_of $group]} {
      set group [dict get $inputs_of $group]
    }
  }
  dict set groups $key $group
  return $group
}

# Group of every instance, by name
proc power_groups {block} {
  global fanout_groups input_groups design groups fanout inputs_of
  set groups [clock_cells $block]
  set fanout [dict create {*}$fanout_groups($design)]
  set inputs_of [dict create {*}$input_groups($design)]

  set pending {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $groups $name] || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict set groups $name {taps and fill}
    } elseif {[is_register $master]} {
      dict set groups $name [register_group $inst]
    } else {
      lappend pending $inst
    }
  }
  foreach inst $pending {
    logic_group $inst
  }
  return $groups
}
