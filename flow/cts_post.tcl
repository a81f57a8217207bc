# ===========================================================================
# cts_post.tcl : constraints on the built tree, macro taps, repair
# ===========================================================================

# ---------------------------------------------------------------------------
# Constraints on the built tree
# ---------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, which the
# SDC finds once the tree exists.
set ::clock_tree_built 1
source $::env(STCH_FUNC_SDC)
set_propagated_clock [all_clocks]

# As in flow.sdc, scan_en is left free so that repair buffers its 30,000
# loads, here from the tree's mean arrival.  Every sign-off mode holds it by
# case analysis, so its hold check has no meaning, and without the false
# path hold repair would pad each scan enable against the clock's insertion.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Clock tree nets
# ---------------------------------------------------------------------------
set block [ord::get_db_block]

proc stch_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Walk from the clock ports through tree buffers.  A clock gate starts a
# tree of its own but is no tap for a macro, whose clock never stops.
set ::stch_tree_nets {}
set ::stch_ungated_nets {}
set ::stch_trunk_nets {}
foreach root { core_clk cfg_clk } {
  set queue [list [list [$block findNet $root] 1]]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net ungated
    set queue [lrange $queue 1 end]
    # dummy loads of the tree builder drive no net
    if { $net eq "NULL" } {
      continue
    }
    lappend ::stch_tree_nets $net
    if { $ungated && $root eq "core_clk" } {
      lappend ::stch_ungated_nets $net
    }
    set only_buffers 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV)x} $master] } {
        lappend queue [list [stch_output_net $inst] $ungated]
      } elseif { [regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK" } {
        lappend queue [list [stch_output_net $inst] 0]
        set only_buffers 0
      } else {
        set only_buffers 0
      }
    }
    if { $only_buffers } {
      lappend ::stch_trunk_nets $net
    }
  }
}
utl::info FLW 941 [format "clock tree: %d nets, %d trunk nets, %d ungated core_clk nets" \
  [llength $::stch_tree_nets] [llength $::stch_trunk_nets] [llength $::stch_ungated_nets]]

# ---------------------------------------------------------------------------
# Macro clock taps
# ---------------------------------------------------------------------------
# Each macro is clocked about 50 ps ahead of the registers that drive its
# inputs, which meets its 50 ps hold without a chain of hold buffers.  The
# read path gains the same 50 ps.  The tap is the ungated tree net, driven
# within 30 um of the clock pin (60 or 120 if there is none), whose driver
# arrival plus 0.2 ps for each micron of new wire comes closest.
set lead_ps 50.0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL" } {
      lappend inputs [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  set launch {}
  foreach start [get_fanin -to $inputs -flat -only_cells -startpoints_only] {
    set start_inst [sta::sta_to_db_inst $start]
    if { [$start_inst findITerm CLK] eq "NULL" } {
      continue
    }
    lappend launch [get_property [get_pins [$start_inst getName]/CLK] arrival_max_rise]
  }
  if { [llength $launch] == 0 } {
    utl::error FLW 942 "no register drives the inputs of $name"
  }
  set mean 0.0
  foreach arrival $launch {
    set mean [expr {$mean + $arrival}]
  }
  set mean   [expr {$mean / [llength $launch]}]
  set target [expr {$mean - $lead_ps}]

  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  foreach radius { 30 60 120 } {
    set best_cost 1e9
    foreach net $::stch_ungated_nets {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double([$block getDbUnitsPerMicron])}]
      if { $distance > $radius } {
        continue
      }
      set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      set cost [expr {abs($arrival + 0.2 * $distance - $target)}]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best $net
        set best_arrival $arrival
        set best_distance $distance
      }
    }
    if { $best ne "" } {
      break
    }
  }
  if { $best eq "" } {
    utl::error FLW 943 "no tap found for $name"
  }
  $clock_pin connect $best
  utl::info FLW 944 [format "%s on %s: drivers at %.1f ps (%d), tap driver %.1f ps, %.1f um away" \
    $name [$best getName] $mean [llength $launch] $best_arrival $best_distance]
}

# ---------------------------------------------------------------------------
# Non-default rule on the trunk
# ---------------------------------------------------------------------------
# Trunk nets take double width and spacing on M5 and M6.  Leaf nets keep the
# default rule, because each reaches its registers through via stacks and
# a wide rule there would block the tracks of the rows below.
create_ndr -name clock_2w2s -spacing {M5:M6 *2} -width {M5:M6 *2}
foreach net $::stch_trunk_nets {
  assign_ndr -ndr clock_2w2s -net [$net getName]
}

# ---------------------------------------------------------------------------
# Timing repair at both corners
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
