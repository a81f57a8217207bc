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
# Branch balance
# ---------------------------------------------------------------------------
# The builder clusters clock gates four at a time, up to 168 um apart, and
# balances each cluster as one sink, so the gated branches' mean arrivals
# spread over 144 ps (run route-01, SS) and most hold buffers went to paths
# between branches.  Buffers are therefore added ahead of each early clock
# gate, and ahead of the registers of each early leaf of the ungated tree,
# until the mean arrival of the unit's registers is within half a buffer
# delay (about 10 ps) of the latest unit.  A leaf net that also drives buffers or clock gates first
# gets a driver of its own for its registers, so that no unit's buffers
# delay another unit.
set balance_cell      BUFx2_ASAP7_75t_L
set group_cell        BUFx8_ASAP7_75t_L
set balance_tolerance 10.0
set group_threshold   25.0
set balance_limit     8

set unit_registers [dict create]
set unit_load      [dict create]
set unit_iterms    [dict create]
set queue [list [list [$block findNet core_clk] ""]]
while { [llength $queue] > 0 } {
  lassign [lindex $queue 0] net gate_pin
  set queue [lrange $queue 1 end]
  if { $net eq "NULL" } {
    continue
  }
  set registers {}
  set others 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV)x} $master] } {
      lappend queue [list [stch_output_net $inst] $gate_pin]
      incr others
    } elseif { [regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK" } {
      set pin "[$inst getName]/CLK"
      lappend queue [list [stch_output_net $inst] $pin]
      dict set unit_load $pin $iterm
      incr others
    } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
      lappend registers $iterm
    }
  }
  if { [llength $registers] == 0 } {
    continue
  }
  set unit $gate_pin
  if { $unit eq "" } {
    set unit [$net getName]
    set driver [$net getFirstOutput]
    set load ""
    if { $others == 0 && $driver ne "NULL" } {
      set load [[$driver getInst] findITerm A]
    }
    dict set unit_load $unit $load
  }
  foreach iterm $registers {
    dict lappend unit_registers $unit [get_pins [[$iterm getInst] getName]/CLK]
    dict lappend unit_iterms $unit $iterm
  }
}

proc stch_mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc stch_buffer_ahead { block master name load x y } {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set source [$load getNet]
  $load disconnect
  $load connect $net
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set balance_master [[ord::get_db] findMaster $balance_cell]
set group_master   [[ord::get_db] findMaster $group_cell]
set balance_buffers 0
set group_buffers   0
set balance_delay 18.0
for { set round 0 } { $round < $balance_limit } { incr round } {
  set means [dict create]
  dict for {unit pins} $unit_registers {
    dict set means $unit [stch_mean_arrival $pins]
  }
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  set highest  [tcl::mathfunc::max {*}[dict values $means]]
  if { $round == 0 } {
    set latest $highest
  }
  utl::info FLW 945 [format "balance round %d: %d units, mean arrivals %.1f to %.1f ps, %d buffers so far" \
    $round [dict size $means] $earliest $highest [expr {$balance_buffers + $group_buffers}]]

  # Registers of a mixed leaf net move behind a driver of their own
  if { $round == 0 } {
    dict for {unit mean} $means {
      if { [dict get $unit_load $unit] ne "" || $latest - $mean <= $group_threshold } {
        continue
      }
      set driver [[$block findNet $unit] getFirstOutput]
      lassign [$driver getAvgXY] found x y
      set name clkbal_group_$group_buffers
      set buffer [odb::dbInst_create $block $group_master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$block findNet $unit]
      [$buffer findITerm Y] connect $net
      foreach iterm [dict get $unit_iterms $unit] {
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict set unit_load $unit [$buffer findITerm A]
      dict set means $unit $latest
      incr group_buffers
    }
  }

  # Each early unit gets the whole number of buffers nearest to its
  # shortfall from the first round's latest unit, at the estimated delay of
  # one buffer, and later rounds correct the estimate.  The target stays
  # fixed, so that a unit which ends up above it moves no other unit.
  set added 0
  dict for {unit mean} $means {
    set shortfall [expr {$latest - $mean}]
    set load [dict get $unit_load $unit]
    set count [expr {int($shortfall / $balance_delay + 0.5)}]
    if { $shortfall <= $balance_tolerance || $count == 0 || $load eq "" } {
      continue
    }
    lassign [$load getAvgXY] found x y
    for { set index 0 } { $index < $count } { incr index } {
      stch_buffer_ahead $block $balance_master clkbal_$balance_buffers $load $x $y
      incr balance_buffers
      incr added
    }
  }
  if { $added == 0 && $round > 0 } {
    break
  }
  estimate_parasitics -placement

  # The next round's count uses the delay that this round's buffers gave.
  if { $round == 0 } {
    set gained {}
    dict for {unit mean} $means {
      set shortfall [expr {$latest - $mean}]
      if { $shortfall > 2 * $balance_delay && [dict get $unit_load $unit] ne "" } {
        set count [expr {int($shortfall / $balance_delay + 0.5)}]
        lappend gained [expr {([stch_mean_arrival [dict get $unit_registers $unit]] - $mean) / $count}]
      }
      if { [llength $gained] >= 50 } {
        break
      }
    }
    if { [llength $gained] > 0 } {
      set balance_delay [expr {max(5.0, [::tcl::mathop::+ {*}$gained] / [llength $gained])}]
    }
    utl::info FLW 947 [format "balance buffer delay %.1f ps" $balance_delay]
  }
}
utl::info FLW 946 "$balance_buffers balance buffers and $group_buffers register group drivers"
global_connect

# The port budgets count from the mean arrival, which the balance moved.
source $::env(STCH_FUNC_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
estimate_parasitics -placement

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
