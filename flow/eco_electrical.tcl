# ===========================================================================
# eco_electrical.tcl : slew and capacitance repair on the ECO's routed layout
# ===========================================================================
# The ECO (flow/eco.tcl) repairs slew and capacitance on the extracted wires
# of the main route, and its route in place then lays new wires for nets it
# did not change.  Run route-09's ECO route rerouted the 73-load scan enable
# net of lens 1's span queue (driver place16292, a BUFx10), whose far pins
# then read 323.3 ps at FF against the libraries' 320 ps, in the flow's
# extraction as in the sign-off command's; the ECO's repair, with its 20 %
# margin, had found nothing on that net before the route.  This stage reads
# the ECO's result with its extraction and upsizes the driver of each net
# with a pin within STCH_ELECTRICAL_MARGIN percent (5 by default) of its
# slew or capacitance limit.  The extraction stays on the wires, so a new
# driver is timed against the wire that it will drive; the margin covers
# the new route of the driver's own two nets.
#
# It runs in the stage's own results folder (flow variant "electrical"),
# in three sessions that STCH_ELECTRICAL_STEP selects:
#
#   resize  reads 5_4_eco_routed (the ECO's database, constraints and
#           extraction), resizes drivers, legalizes them with every other
#           cell locked, clears the wires of the changed cells' nets, and
#           writes 5_4_eco.odb and 5_4_eco_changed.txt, as the ECO's repair
#           session does
#   route   the ECO's own route session (flow/eco.tcl, STCH_ECO_STEP=route)
#           routes those nets in place and writes 5_route.odb, .sdc and
#           .spef
#   check   reads the result and its extraction and reports every pin over
#           its limit, and the worst slacks
#
# Only drivers are upsized, each to a cell of its own function and
# threshold voltage that the flow may use.  A net that no such cell clears
# keeps the cell that reads best, with a warning, and the check session
# lists it.
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(STCH_ELECTRICAL_STEP)
if { $step ni {resize check} } {
  error "STCH_ELECTRICAL_STEP is $step, not resize or check"
}
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Instance pins over the limits of a report of report_check_types; ports
# are left out (their limits are the constraints', and their wires the
# integration's).
proc stch_over { report } {
  set pins {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)\s+\(VIOLATED\)} $line -> pin slack] } {
      lappend pins [string map {\\ {}} $pin] $slack
    }
  }
  close $file
  return $pins
}

# The signal nets of such pins, each with its worst slack (in the report's
# units, which differ between slew and capacitance, so only the sign and
# the order within one net's kind matter).  Clock nets are the tree's.
proc stch_over_nets { block pins } {
  set nets [dict create]
  foreach { name slack } $pins {
    # The timer prints names without the database's escapes of brackets.
    set iterm [$block findITerm $name]
    if { $iterm eq "NULL" } {
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
    }
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      utl::warn FLW 980 "$name of the report is not an instance pin of the database"
      continue
    }
    set net [$iterm getNet]
    if { [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set clock 0
    foreach net_iterm [$net getITerms] {
      if { [[$net_iterm getMTerm] getSigType] eq "CLOCK" } {
        set clock 1
      }
    }
    if { $clock } {
      continue
    }
    set net_name [$net getName]
    if { ![dict exists $nets $net_name] || $slack < [dict get $nets $net_name] } {
      dict set nets $net_name $slack
    }
  }
  return $nets
}

proc stch_check { report } {
  report_check_types -max_slew -max_capacitance -violators > $report
  return [stch_over $report]
}

proc stch_report { } {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# ===========================================================================
# Resize
# ===========================================================================
if { $step eq "resize" } {
  load_design 5_4_eco_routed.odb 5_4_eco_routed.sdc
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $results/5_4_eco_routed.spef
  }
  stch_report

  set margin 5
  if { [env_var_exists_and_non_empty STCH_ELECTRICAL_MARGIN] } {
    set margin $::env(STCH_ELECTRICAL_MARGIN)
  }
  set over [stch_check $reports/5_5_electrical_limits.rpt]
  utl::info FLW 981 "[expr {[llength $over] / 2}] instance pins over their limits before the repair"

  # The margin is applied as design-wide limits under the libraries' own.
  # The libraries give every cell pin 320 ps of slew; capacitance limits
  # differ by cell, so a capacitance margin is not applied.
  set slew_limit [expr { 320.0 * (1.0 - $margin / 100.0) }]
  set_max_transition $slew_limit [current_design]
  set near $reports/5_5_electrical_near.rpt
  set nets [stch_over_nets $block [stch_check $near]]
  utl::info FLW 982 "[dict size $nets] signal nets with a pin over [format %.1f $slew_limit] ps of slew or over its capacitance limit"

  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] \
      [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  set dont_use $::env(DONT_USE_CELLS)
  set resized 0
  foreach name [lsort [dict keys $nets]] {
    set net [$block findNet $name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] } {
      utl::warn FLW 983 "$name has no standard-cell driver, so it is left as it is"
      continue
    }
    set inst [$driver getInst]
    set inst_name [$inst getName]
    set master [[$inst getMaster] getName]

    # Cells of the driver's function from its own library (so of its
    # threshold voltage), wider than it, that the flow may use, narrowest
    # first.  The timer finds no equivalent cells (and stops on a
    # segmentation fault) until they are made for the library.
    set lib_cell [lindex [get_lib_cells */$master] 0]
    sta::make_equiv_cells [$lib_cell liberty_library]
    set candidates {}
    foreach cell [sta::find_equiv_cells $lib_cell] {
      set cell_name [get_name $cell]
      set cell_master [[ord::get_db] findMaster $cell_name]
      if { $cell_master eq "NULL" } {
        continue
      }
      set banned 0
      foreach pattern $dont_use {
        if { [string match $pattern $cell_name] } {
          set banned 1
        }
      }
      if { !$banned && [$cell_master getWidth] > [[$inst getMaster] getWidth] } {
        lappend candidates [list [$cell_master getWidth] $cell_name]
      }
    }
    set candidates [lsort -integer -index 0 [lsort -index 1 $candidates]]
    if { [llength $candidates] == 0 } {
      utl::warn FLW 984 "$name: its driver $inst_name ($master) has no larger cell to take"
      continue
    }

    # Each candidate in turn, until one leaves no pin of the net near the
    # limit; otherwise the one whose worst pin reads best.
    set best $master
    set best_slack [dict get $nets $name]
    foreach candidate $candidates {
      set cell_name [lindex $candidate 1]
      replace_cell $inst_name $cell_name
      set now [stch_over_nets $block [stch_check $near]]
      if { ![dict exists $now $name] } {
        set best $cell_name
        set best_slack {}
        break
      }
      if { [dict get $now $name] > $best_slack } {
        set best $cell_name
        set best_slack [dict get $now $name]
      }
    }
    replace_cell $inst_name $best
    if { $best_slack ne {} } {
      utl::warn FLW 985 "$name: no cell clears the margin at $inst_name, which takes $best (worst slack [format %.2f $best_slack])"
    }
    if { $best ne $master } {
      utl::info FLW 986 "$name ([llength [$net getITerms]] pins): $inst_name $master -> $best"
      incr resized
    }
  }
  unset_dont_use $dont_use

  # Only the resized cells may move, unless their rows are full.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
         && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if { $resized > 0 && [catch { log_cmd detailed_placement } message] } {
    utl::warn FLW 987 "legalization around locked cells failed, neighbours may move: $message"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set locked {}
    log_cmd detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The changed cells, for the route session, and the nets of their pins,
  # which lose their wires.  The nets keep their guides, with no global
  # routing here: a resized cell moves by a few sites at most, so its pins
  # stay within the guides of their nets, which is checked here.
  set touched [dict create]
  set changed_file [open $results/5_4_eco_changed.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if { [dict exists $before $name] && [dict get $before $name] eq $now } {
      continue
    }
    set box [$inst getBBox]
    puts $changed_file "$name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  close $changed_file
  set uncovered {}
  foreach net [dict values $touched] {
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set covered 0
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        if { [$pin xMin] <= [$box xMax] && [$pin xMax] >= [$box xMin]
             && [$pin yMin] <= [$box yMax] && [$pin yMax] >= [$box yMin] } {
          set covered 1
          break
        }
      }
      if { !$covered } {
        lappend uncovered [$iterm getName]
      }
    }
  }
  if { [llength $uncovered] > 0 } {
    utl::warn FLW 990 "[llength $uncovered] pins of the nets to route lie outside their nets' guides: [lrange $uncovered 0 19]"
  }
  set cleared 0
  foreach net [dict values $touched] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 988 "$resized drivers resized; [dict size $touched] nets on changed cells, of which $cleared routed nets lose their wires"
  if { $resized > 0 } {
    orfs_write_db $results/5_4_eco.odb
  }
  exit
}

# ===========================================================================
# Check
# ===========================================================================
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $results/5_route.spef
}
stch_report
set over [stch_check $reports/5_5_electrical_after.rpt]
if { [llength $over] > 0 } {
  utl::warn FLW 989 "[expr {[llength $over] / 2}] instance pins are over their limits after the repair: [lrange $over 0 19]"
} else {
  utl::info FLW 989 "no instance pin is over its slew or capacitance limit after the repair"
}
