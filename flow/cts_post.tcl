# ===========================================================================
# cts_post.tcl : constraints on the built tree, macro taps, repair
# ===========================================================================

# ---------------------------------------------------------------------------
# Constraints on the built tree
# ---------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, which the
# SDC finds once the tree exists.
proc stch_read_constraints { } {
  set ::clock_tree_built 1
  source $::env(STCH_FUNC_SDC)
  set_propagated_clock [all_clocks]

  # As in flow.sdc, scan_en is left free so that repair buffers its 30,000
  # loads, here from the tree's mean arrival.  Every sign-off mode holds it
  # by case analysis, so its hold check has no meaning, and without the
  # false path hold repair would pad each scan enable against the clock's
  # insertion.
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
  estimate_parasitics -placement
}
stch_read_constraints

set block [ord::get_db_block]
set ::stch_dbu [expr {double([$block getDbUnitsPerMicron])}]

proc stch_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc stch_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc stch_distance { from to } {
  lassign [$from getAvgXY] found from_x from_y
  lassign [$to getAvgXY] found to_x to_y
  expr {(abs($from_x - $to_x) + abs($from_y - $to_y)) / $::stch_dbu}
}

proc stch_is_leaf_driver { inst } {
  expr {[regexp {^ICG} [[$inst getMaster] getName]] || [string match clkleaf_* [$inst getName]]}
}

# The trunk buffers were locked off the site grid for the builder, and are
# legalized with the rest from here on.
foreach inst [$block getInsts] {
  if { [string match clktrunk_* [$inst getName]] } {
    $inst setPlacementStatus PLACED
  }
}

# ---------------------------------------------------------------------------
# Tree buffers in the texel regions
# ---------------------------------------------------------------------------
# The builder's buffers join no placement group, so the legalizer pushes a
# buffer out of a full texel region, up to 20 um from the clock gates that
# it drives.  A buffer whose loads all belong to one group joins it, at the
# centre of its loads.
set joined 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] || [$inst getGroup] ne "NULL" } {
    continue
  }
  set groups {}
  set x 0.0
  set y 0.0
  set output [stch_output_net $inst]
  if { $output eq "NULL" } {
    continue
  }
  set loads [stch_loads $output]
  foreach iterm $loads {
    lappend groups [[$iterm getInst] getGroup]
    lassign [$iterm getAvgXY] found load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set groups [lsort -unique $groups]
  if { [llength $loads] == 0 || [llength $groups] != 1 || $groups eq "NULL" } {
    continue
  }
  $groups addInst $inst
  $inst setLocation [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]
  incr joined
}
utl::info FLW 935 "$joined tree buffers joined the placement group of their loads"

# ---------------------------------------------------------------------------
# Tree levels
# ---------------------------------------------------------------------------
# The builder hangs a few leaf drivers straight on a branch, one buffer
# short of most others.  Each such net gets buffers ahead of those drivers
# up to the most common count, so that every register sees the same number
# of stages.
set depth [dict create]
set queue [list [list [[$block findBTerm core_clk] getNet] 0]]
while { [llength $queue] > 0 } {
  set queue [lassign $queue item]
  lassign $item net level
  if { $net eq "NULL" } {
    continue
  }
  foreach iterm [stch_loads $net] {
    set inst [$iterm getInst]
    if { [stch_is_leaf_driver $inst] } {
      dict lappend depth $level $iterm
    } elseif { [regexp {^(BUF|INV)x} [[$inst getMaster] getName]] } {
      lappend queue [list [stch_output_net $inst] [expr {$level + 1}]]
    }
  }
}
set common 0
dict for {level iterms} $depth {
  if { [llength $iterms] > $common } {
    set common [llength $iterms]
    set deepest $level
  }
}
set level_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set added 0
dict for {level iterms} $depth {
  if { $level >= $deepest } {
    continue
  }
  set by_net [dict create]
  foreach iterm $iterms {
    dict lappend by_net [$iterm getNet] $iterm
  }
  dict for {net loads} $by_net {
    for { set step $level } { $step < $deepest } { incr step } {
      set buffer [odb::dbInst_create $block $level_master "clkbuf_level_$added"]
      set output [odb::dbNet_create $block "clkbuf_level_${added}_net"]
      $output setSigType CLOCK
      set x 0.0
      set y 0.0
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]
      $buffer setPlacementStatus PLACED
      set net $output
      incr added
    }
  }
}
dict for {level iterms} $depth {
  utl::info FLW 936 "[llength $iterms] leaf drivers at $level stages below the port"
}
utl::info FLW 938 "$added buffers added ahead of leaf drivers above $deepest stages"

global_connect
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Driver sizes
# ---------------------------------------------------------------------------
# The builder balances wire, not delay, so a few groups of leaf drivers are
# clocked 15 to 30 ps off the mean, mostly where a branch had to go round a
# macro, and a leaf driver with a long or full net lags its neighbours.
# First each buffer ahead of a group, then each leaf driver, takes the next
# size up or down when its registers' mean arrival is more than 10 ps off
# the mean of all, which moves them by 5 to 10 ps without a new cell.  The
# clock gates' sizes share one input capacitance, so that no other branch
# moves with them.
proc stch_resize { depth sizes by_group } {
  set pins [dict create]
  set sum 0.0
  set count 0
  foreach iterm [concat {*}[dict values $depth]] {
    set driver [$iterm getInst]
    if { $by_group } {
      set driver [[[$iterm getNet] getFirstOutput] getInst]
    }
    foreach load [stch_loads [stch_output_net [$iterm getInst]]] {
      set arrival [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] arrival_max_rise]
      dict lappend pins $driver $arrival
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  set resized 0
  dict for {driver arrivals} $pins {
    set offset [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
    set family [lsearch -inline -glob $sizes "*[[$driver getMaster] getName]*"]
    set index [lsearch $family [[$driver getMaster] getName]]
    if { $index < 0 || abs($offset) < 10.0 } {
      continue
    }
    set index [expr {$offset > 0 ? min($index + 1, [llength $family] - 1) : max($index - 1, 0)}]
    $driver swapMaster [[ord::get_db] findMaster [lindex $family $index]]
    incr resized
  }
  utl::info FLW 939 [format "%d of %d %s resized toward the mean arrival of %.1f ps" \
    $resized [dict size $pins] [expr {$by_group ? "group buffers" : "leaf drivers"}] $mean]
  detailed_placement
  estimate_parasitics -placement
}

set sizes [list \
  {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}]
stch_resize $depth $sizes 1
stch_resize $depth $sizes 0

# ---------------------------------------------------------------------------
# Macro clock taps
# ---------------------------------------------------------------------------
# Each macro is clocked about 50 ps ahead of the registers that drive its
# inputs, which meets its 50 ps hold without a chain of hold buffers.  The
# read path gains the same 50 ps.  The builder has taken each tap buffer of
# cts_pre.tcl as a leaf, but a macro clock pin (25 fF) behind it comes later
# than the registers.  A BUFx12 is therefore placed at the driver of a net
# further up the same branch, and it drives the tap buffer, so that the long
# wire loads no branch of the tree.  The net is chosen by its arrival, with
# the tap measured on its leaf net and the new stage estimated, and then
# moved one net up or down the branch by what the first choice measured.
set lead_ps      50.0
set drive_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set drive_ps     25.0

proc stch_arrival { iterm } {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc stch_hang { drive net } {
  set input [$drive findITerm A]
  $input disconnect
  $input connect $net
  $drive setLocation {*}[lrange [[$net getFirstOutput] getAvgXY] 1 2]
  $drive setPlacementStatus PLACED
}

set taps {}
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
    if { [$start_inst findITerm CLK] eq "NULL" || [regexp {^ICG} [[$start_inst getMaster] getName]] } {
      continue
    }
    lappend launch [get_property [get_pins [$start_inst getName]/CLK] arrival_max_rise]
  }
  if { [llength $launch] == 0 } {
    utl::error FLW 942 "no register drives the inputs of $name"
  }
  set target [expr {[::tcl::mathop::+ {*}$launch] / [llength $launch] - $lead_ps}]

  # the branch from the tap up to the trunk
  set clock_pin [$inst findITerm clk]
  set tap    [[[$clock_pin getNet] getFirstOutput] getInst]
  set input  [$tap findITerm A]
  set delay  [expr {[stch_arrival $clock_pin] - [stch_arrival $input]}]
  set branch {}
  set net [$input getNet]
  while { $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
    lappend branch $net
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  set best 0
  set best_cost [expr {abs([stch_arrival $clock_pin] - $target)}]
  for { set index 1 } { $index < [llength $branch] } { incr index } {
    set arrival [stch_arrival [[lindex $branch $index] getFirstOutput]]
    set cost [expr {abs($arrival + $drive_ps + $delay - $target)}]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best $index
    }
  }
  if { $best == 0 } {
    continue
  }
  set drive [odb::dbInst_create $block $drive_master "[$tap getName]_drive"]
  set net [odb::dbNet_create $block "[$drive getName]_net"]
  $net setSigType CLOCK
  [$drive findITerm Y] connect $net
  $input disconnect
  $input connect $net
  stch_hang $drive [lindex $branch $best]
  lappend taps [list $inst $drive $target $branch $best]
}
estimate_parasitics -placement

set moved 0
foreach tap $taps {
  lassign $tap inst drive target branch best
  set miss [expr {[stch_arrival [$inst findITerm clk]] - $target}]
  set step [expr {$miss > 15.0 ? 1 : ($miss < -15.0 ? -1 : 0)}]
  set index [expr {$best + $step}]
  if { $step != 0 && $index >= 1 && $index < [llength $branch] } {
    stch_hang $drive [lindex $branch $index]
    incr moved
  }
}
if { $moved > 0 } {
  estimate_parasitics -placement
}
global_connect
detailed_placement
estimate_parasitics -placement

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set tap [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  set driver [[[$tap findITerm A] getNet] getFirstOutput]
  utl::info FLW 944 [format "%s: clock %.1f ps, tap %s %.1f um from the pin, driven from %s" \
    [$inst getName] [stch_arrival [$inst findITerm clk]] [$tap getName] \
    [stch_distance [$tap findITerm Y] [$inst findITerm clk]] [[$driver getInst] getName]]
}
foreach tap $taps {
  lassign $tap inst drive target
  utl::info FLW 945 [format "%s: target %.1f ps" [$inst getName] $target]
}

# The port budgets count from the mean arrival, which the taps moved.
stch_read_constraints

# ---------------------------------------------------------------------------
# Tree figures
# ---------------------------------------------------------------------------
# Arrivals at the register clock pins of core_clk, the later of the two
# corners, with placement parasitics.
set arrivals {}
set slews {}
foreach iterm [concat {*}[dict values $depth]] {
  foreach load [stch_loads [stch_output_net [$iterm getInst]]] {
    set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    lappend arrivals [get_property $pin arrival_max_rise]
    lappend slews [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
}
set arrivals [lsort -real $arrivals]
utl::info FLW 937 [format "tree: %d registers, insertion %.1f / %.1f / %.1f ps, skew %.1f ps, clock-pin slew %.1f ps" \
  [llength $arrivals] [lindex $arrivals 0] [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
  [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [tcl::mathfunc::max {*}$slews]]

# ---------------------------------------------------------------------------
# Timing repair at both corners
# ---------------------------------------------------------------------------
# STCH_TREE_ONLY=1 stops here, to judge the tree alone in a few minutes.
report_clock_skew
if { [info exists ::env(STCH_TREE_ONLY)] && $::env(STCH_TREE_ONLY) } {
  utl::warn FLW 948 "STCH_TREE_ONLY is set: timing repair after the tree is skipped"
} else {
  repair_timing_helper

  # Chain paths are sampled only in shift, where the scan port budgets and
  # the lockup latches differ, so hold is repaired in that mode as well.
  source [file join [file dirname [info script]] hold_shift.tcl]
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min
