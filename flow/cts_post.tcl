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

# The pin of a list nearest to a pin, with its distance, or {} for none.
proc stch_nearest_pin { pin pins } {
  set nearest {}
  set nearest_gap 1e12
  foreach other $pins {
    set gap [stch_distance $other $pin]
    if { $gap < $nearest_gap } {
      set nearest_gap $gap
      set nearest [list $other $gap]
    }
  }
  return $nearest
}

proc stch_is_leaf_driver { inst } {
  expr {[regexp {^ICG} [[$inst getMaster] getName]] || [string match clkleaf_* [$inst getName]]}
}

proc stch_is_register { master } {
  expr {[$master isSequential] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]}
}

proc stch_pin { iterm } {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc stch_clock_input { inst } {
  $inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc stch_mean { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# Every buffer and clock gate below the net, with its depth from the port
# and the clock pins of the registers that it clocks.
proc stch_tree { root_net } {
  set depths    [dict create]
  set registers [dict create]
  set queue [list [list $root_net 0 {}]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item net depth above
    foreach iterm [stch_loads $net] {
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        continue
      }
      if { ![regexp {^(BUF|ICG)} [$master getName]] } {
        if { [stch_is_register $master] } {
          foreach cell $above {
            dict lappend registers $cell [stch_pin $iterm]
          }
        }
        continue
      }
      set output [stch_output_net $inst]
      if { $iterm ne [stch_clock_input $inst] || $output eq "NULL" } {
        continue
      }
      dict set depths $inst [expr {$depth + 1}]
      lappend queue [list $output [expr {$depth + 1}] [concat $above [list $inst]]]
    }
  }
  set cells [dict create]
  dict for {inst depth} $depths {
    set pins {}
    if { [dict exists $registers $inst] } {
      set pins [dict get $registers $inst]
    }
    dict set cells $inst [dict create depth $depth registers $pins]
  }
  return $cells
}

# ---------------------------------------------------------------------------
# Clock inputs that the builder left open
# ---------------------------------------------------------------------------
# On run route-06 the builder left the clock input of one clock gate clone
# (u_queue_l1.g_entry[11].u_gate_entry.u_icg_leaf9) without a net, and its
# three registers went unclocked through to sign-off.  Such a leaf driver is
# joined to the clock net of the nearest leaf driver that hung on the same
# net before the tree, so that it sits at the same depth.
set rejoined 0
dict for {inst before} $::stch_leaf_inputs {
  set input [stch_clock_input $inst]
  if { [$input getNet] ne "NULL" } {
    continue
  }
  set candidates {}
  dict for {other other_before} $::stch_leaf_inputs {
    set other_input [stch_clock_input $other]
    if { $other_before eq $before && [$other_input getNet] ne "NULL" } {
      lappend candidates $other_input
    }
  }
  set nearest [stch_nearest_pin $input $candidates]
  if { $nearest eq {} } {
    utl::error FLW 945 "[$inst getName]: clock input left open by the tree builder, and no leaf driver of its net to join"
  }
  lassign $nearest other_input gap
  $input connect [$other_input getNet]
  utl::warn FLW 946 [format "%s: clock input left open by the tree builder, joined to the net of %s, %.1f um away" \
    [$inst getName] [[$other_input getInst] getName] $gap]
  incr rejoined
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
# The builder hangs a few leaf drivers straight on a branch net, beside the
# group buffers of that net.  Each moves to the nearest of those buffers,
# so that it sees the same stages and a like load as its neighbours.  A
# buffer of its own ahead of it drove one load and came 20 ps early.
set core_root [[$block findBTerm core_clk] getNet]
set cells [stch_tree $core_root]
set depth_counts [dict create]
dict for {cell data} $cells {
  if { [stch_is_leaf_driver $cell] } {
    dict incr depth_counts [dict get $data depth]
  }
}
set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $depth_counts] 0]
set moved 0
dict for {cell data} $cells {
  if { ![stch_is_leaf_driver $cell] || [dict get $data depth] >= $common } {
    continue
  }
  set input [stch_clock_input $cell]
  set candidates {}
  foreach iterm [stch_loads [$input getNet]] {
    set sibling [$iterm getInst]
    if { [dict exists $cells $sibling] && ![stch_is_leaf_driver $sibling]
         && [dict get $cells $sibling depth] == $common - 1 } {
      lappend candidates $iterm
    }
  }
  set nearest [stch_nearest_pin $input $candidates]
  if { $nearest eq {} } {
    utl::warn FLW 940 "[$cell getName] stays [expr {$common - [dict get $data depth]}] stages short, no group buffer beside it"
    continue
  }
  $input disconnect
  $input connect [stch_output_net [[lindex $nearest 0] getInst]]
  incr moved
}
dict for {level count} $depth_counts {
  utl::info FLW 936 "$count leaf drivers at [expr {$level - 1}] stages below the port"
}
utl::info FLW 938 "$moved leaf drivers moved to a group buffer [expr {$common - 1}] stages below the port"

global_connect
detailed_placement
estimate_parasitics -placement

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
set launch_pins [dict create]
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
    lappend launch [get_pins [$start_inst getName]/CLK]
  }
  if { [llength $launch] == 0 } {
    utl::error FLW 942 "no register drives the inputs of $name"
  }
  dict set launch_pins $inst $launch
  set target [expr {[stch_mean $launch] - $lead_ps}]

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

# ---------------------------------------------------------------------------
# Branch balance
# ---------------------------------------------------------------------------
# The builder balances wire, not delay.  Its east half, round the L1 cache
# column, comes 8 ps late and the branch round the seam macros 12 ps late,
# and a leaf driver with one register comes 12 ps early.  From the top of
# the tree down, each driver whose registers' mean arrival is more than
# 2 ps off the mean of all takes the size of its family that brings it
# nearest, which the later depths then refine.  Each size is timed in
# place, because delay does not fall with drive in these families: a BUFx8
# with eight clock gates is 4 ps slower than a BUFx6f or a BUFx12, and an
# ICGx5 with one register 5 ps slower than an ICGx2.  No size may raise the
# slew at the driver's loads above 45 ps at SS or above what it is already.
# The balance follows the macro taps, so that it evens out the load of their
# drive stages, and it moves each macro's lead by up to 10 ps.
set families [dict create \
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} \
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}]
set balance_slew 45.0

proc stch_load_slew { net } {
  set slew 0.0
  foreach iterm [stch_loads $net] {
    set pin  [stch_pin $iterm]
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $slew
}

# A size swap drops the estimated parasitics of the driver's nets, so both
# are estimated again before the next arrival is read.
proc stch_swap { cell master nets } {
  $cell swapMaster $master
  foreach net $nets {
    est::estimate_parasitic_net $net
  }
}

set cells [stch_tree $core_root]
set deepest 0
dict for {cell data} $cells {
  set deepest [expr {max($deepest, [dict get $data depth])}]
}
for { set depth 1 } { $depth <= $deepest } { incr depth } {
  set registers {}
  dict for {cell data} $cells {
    if { [dict get $data depth] == $depth } {
      lappend registers {*}[dict get $data registers]
    }
  }
  if { [llength $registers] == 0 } {
    continue
  }
  set mean [stch_mean $registers]
  set tried 0
  set resized 0
  set worst 0.0
  dict for {cell data} $cells {
    if { [dict get $data depth] != $depth || [llength [dict get $data registers]] == 0 } {
      continue
    }
    set offset [expr {[stch_mean [dict get $data registers]] - $mean}]
    if { abs($offset) < 2.0 } {
      continue
    }

    # outputs of the clock cells below, or the register pins of a leaf
    set output [stch_output_net $cell]
    set probes {}
    foreach iterm [stch_loads $output] {
      set load [$iterm getInst]
      if { [dict exists $cells $load] && [llength [dict get $cells $load registers]] > 0 } {
        lappend probes [stch_pin [[stch_output_net $load] getFirstOutput]]
      } elseif { [stch_is_register [$load getMaster]] } {
        lappend probes [stch_pin $iterm]
      }
    }
    if { [llength $probes] == 0 } {
      continue
    }
    incr tried

    set original [$cell getMaster]
    set suffix   [regsub {^[A-Za-z]+x[0-9]+f?} [$original getName] ""]
    set family   [dict get $families [expr {[regexp {^ICG} [$original getName]] ? "ICG" : "BUF"}]]
    set nets     [list [get_nets [[[stch_clock_input $cell] getNet] getName]] [get_nets [$output getName]]]
    set before   [stch_mean $probes]
    set slew_cap [expr {max($balance_slew, [stch_load_slew $output])}]
    set best     $original
    set best_miss [expr {abs($offset)}]
    foreach size $family {
      set master [[ord::get_db] findMaster $size$suffix]
      if { $master eq "NULL" || $master eq $original } {
        continue
      }
      stch_swap $cell $master $nets
      set miss [expr {abs($offset + [stch_mean $probes] - $before) + 0.5}]
      if { $miss < $best_miss && [stch_load_slew $output] <= $slew_cap } {
        set best_miss $miss
        set best $master
      }
    }
    stch_swap $cell $best $nets
    if { $best ne $original } {
      incr resized
    }
    set worst [expr {max($worst, $best_miss)}]
  }
  if { $tried > 0 } {
    utl::info FLW 939 [format "%d stages below the port: %d of %d drivers off the mean of %.1f ps resized, %.1f ps worst left" \
      [expr {$depth - 1}] $resized $tried $mean $worst]
  }
}

global_connect
detailed_placement
estimate_parasitics -placement

foreach inst [dict keys $launch_pins] {
  set clock_pin [$inst findITerm clk]
  set tap    [[[$clock_pin getNet] getFirstOutput] getInst]
  set driver [[[$tap findITerm A] getNet] getFirstOutput]
  utl::info FLW 944 [format "%s: clock %.1f ps, %.1f ps ahead of its launching registers, tap %.1f um from the pin, driven from %s" \
    [$inst getName] [stch_arrival $clock_pin] \
    [expr {[stch_mean [dict get $launch_pins $inst]] - [stch_arrival $clock_pin]}] \
    [stch_distance [$tap findITerm Y] $clock_pin] [[$driver getInst] getName]]
}

# The port budgets count from the mean arrival, which the taps and the
# balance moved.
stch_read_constraints

# ---------------------------------------------------------------------------
# Tree figures
# ---------------------------------------------------------------------------
# Arrivals at the register clock pins of core_clk, the later of the two
# corners, with placement parasitics.
set arrivals {}
set slews {}
dict for {cell data} [stch_tree $core_root] {
  if { [dict get $data depth] != 1 } {
    continue
  }
  foreach pin [dict get $data registers] {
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

# ---------------------------------------------------------------------------
# Every clock gate, clock buffer and register keeps a clock
# ---------------------------------------------------------------------------
set open_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^(ICG|BUF)} [$master getName]] && [dict exists $::stch_leaf_inputs $inst] } {
    set pin [stch_clock_input $inst]
  } elseif { [stch_is_register $master] } {
    set pin [$inst findITerm CLK]
  } else {
    continue
  }
  if { $pin ne "NULL" && [$pin getNet] eq "NULL" } {
    lappend open_pins "[$inst getName]/[[$pin getMTerm] getName]"
  }
}
if { [llength $open_pins] > 0 } {
  utl::error FLW 947 "[llength $open_pins] clock pins without a net after the tree: [lrange $open_pins 0 4]"
}
