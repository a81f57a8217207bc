# ===========================================================================
# cell_units.tcl : unit of every cell from register names
# ===========================================================================

# The netlist is flat, so only registers, clock gates and macros keep their
# unit's instance path.  A combinational cell belongs to the unit that most
# of its inputs come from, a register's own unit or the unit already given
# to a driving cell, and its first input breaks a tie.  Cells are labelled
# in the order of the logic, so that every input is labelled first.  The
# read selection of the texel register file thus belongs to the register
# file, though its select lines come straight from the window's registers.

proc cell_is_register { master } {
  return [expr {[$master getType] eq "BLOCK" || [$master isSequential]
                || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]}]
}

# Unit of a register: the label of the first pattern that matches its name,
# else the first component of its instance path.
proc register_unit { name patterns } {
  set name [string map {\\ {}} $name]
  foreach { pattern label } $patterns {
    if { [regexp $pattern $name] } {
      return $label
    }
  }
  set parts [split $name "./"]
  if { [llength $parts] == 1 } {
    return "(top)"
  }
  return [lindex $parts 0]
}

proc signal_net { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" || [$net getSigType] in { POWER GROUND } } {
    return ""
  }
  return $net
}

# Returns a dict from every core cell and macro to its unit.
proc cell_units { block { patterns {} } } {
  set units {}
  set driver {}
  set voter {}
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ni { CORE BLOCK } } {
      continue
    }
    set has_input 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set has_input 1
      }
      if { [$iterm isOutputSignal] && [set net [signal_net $iterm]] ne "" } {
        dict set driver $net $inst
      }
    }
    if { [cell_is_register $master] } {
      dict set units $inst [register_unit [$inst getName] $patterns]
      dict set voter $inst 1
    } elseif { !$has_input } {
      dict set units $inst "(top)"
    } else {
      lappend logic $inst
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net ne "NULL" && [$bterm getIoType] eq "INPUT" } {
      dict set driver $net $bterm
      dict set units $bterm "(top)"
      dict set voter $bterm 1
    }
  }

  # Inputs still unlabelled, and the cells that each logic cell feeds
  set pending {}
  set fanout {}
  set ready {}
  foreach inst $logic {
    set count 0
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [set net [signal_net $iterm]] eq ""
           || ![dict exists $driver $net] } {
        continue
      }
      set source [dict get $driver $net]
      if { ![dict exists $units $source] } {
        incr count
        dict lappend fanout $source $inst
      }
    }
    dict set pending $inst $count
    if { $count == 0 } {
      lappend ready $inst
    }
  }

  while { [llength $ready] > 0 } {
    set inst [lindex $ready end]
    set ready [lrange $ready 0 end-1]
    set tally {}
    set first ""
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [set net [signal_net $iterm]] eq ""
           || ![dict exists $driver $net] } {
        continue
      }
      set source [dict get $driver $net]
      if { [dict exists $voter $source] } {
        set unit [dict get $units $source]
        dict incr tally $unit
        if { $first eq "" } {
          set first $unit
        }
      }
    }
    set best $first
    set best_count 0
    if { $first ne "" } {
      set best_count [dict get $tally $first]
    }
    dict for { unit count } $tally {
      if { $count > $best_count } {
        set best $unit
        set best_count $count
      }
    }
    if { $best eq "" } {
      dict set units $inst "(top)"
    } else {
      dict set units $inst $best
      dict set voter $inst 1
    }
    if { [dict exists $fanout $inst] } {
      foreach sink [dict get $fanout $inst] {
        dict incr pending $sink -1
        if { [dict get $pending $sink] == 0 } {
          lappend ready $sink
        }
      }
    }
  }

  foreach inst $logic {
    if { ![dict exists $units $inst] } {
      utl::error FLW 905 "combinational loop through [$inst getName]"
    }
  }
  dict for { key unit } $units {
    if { [string match "*dbBTerm*" $key] } {
      dict unset units $key
    }
  }
  return $units
}

# Registers of the texel region of each lens: the lens's half of the
# register file with its clock gates, the read addresses and the filter.
set texel_patterns {
  {^u_texel_rf[./]g_column\[[0-9]+\][./](bank|u_gate)_l0}  texel_l0
  {^u_texel_rf[./]g_column\[[0-9]+\][./](bank|u_gate)_l1}  texel_l1
  {^u_window_l0[./]rd_addr_}                               texel_l0
  {^u_window_l1[./]rd_addr_}                               texel_l1
  {^u_bilinear_l0[./]}                                     texel_l0
  {^u_bilinear_l1[./]}                                     texel_l1
}
