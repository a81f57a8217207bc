# ===========================================================================
# eco.tcl : electrical, setup and hold repair on the routed database
# ===========================================================================

# The ECO runs in sessions which STCH_ECO_STEP selects: extract, repair,
# route, and with held nets scratch and splice (see the section on detailed
# routing).  OpenRCX rewrites the wires it extracts, and the detailed router
# then finds untouched nets broken ("pin not visited", DRT-0206), so the
# routed database is extracted in a session of its own.  The router gets one
# too, because the repair session holds about 9 GB of timing and global-route
# data that routing does not need.
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(STCH_ECO_STEP)
if { $step ni {extract repair route scratch splice} } {
  error "STCH_ECO_STEP is $step, not extract, repair, route, scratch or splice"
}
source [file join [file dirname [file normalize [info script]]] eco_hold.tcl]

proc stch_report { } {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

proc stch_clear_wires { nets } {
  set count 0
  foreach net $nets {
    if { [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}

# Boxes kept in square bins of a given size, and whether a box overlaps one
# of them.
proc stch_bin_add { bins_name bin x0 y0 x1 y1 } {
  upvar 1 $bins_name bins
  for { set bx [expr { $x0 / $bin }] } { $bx <= $x1 / $bin } { incr bx } {
    for { set by [expr { $y0 / $bin }] } { $by <= $y1 / $bin } { incr by } {
      dict lappend bins "$bx,$by" [list $x0 $y0 $x1 $y1]
    }
  }
}

proc stch_bin_hit { bins bin x0 y0 x1 y1 } {
  for { set bx [expr { $x0 / $bin }] } { $bx <= $x1 / $bin } { incr bx } {
    for { set by [expr { $y0 / $bin }] } { $by <= $y1 / $bin } { incr by } {
      if { ![dict exists $bins "$bx,$by"] } {
        continue
      }
      foreach b [dict get $bins "$bx,$by"] {
        lassign $b bx0 by0 bx1 by1
        if { $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0 } {
          return 1
        }
      }
    }
  }
  return 0
}

# ===========================================================================
# Extraction
# ===========================================================================
# The kit has one extraction rules file, which serves both corners.
if { $step eq "extract" } {
  load_design 5_4_routed.odb 5_4_routed.sdc
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_routed.spef
  exit
}

# ===========================================================================
# Hold repair
# ===========================================================================
if { $step eq "repair" } {
  load_design 5_4_routed.odb 5_4_routed.sdc
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/5_4_routed.spef
  }
  stch_report

  # -------------------------------------------------------------------------
  # Placement and guides before the repair
  # -------------------------------------------------------------------------
  proc stch_placement { block } {
    set placement [dict create]
    foreach inst [$block getInsts] {
      dict set placement [$inst getName] \
        [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $placement
  }
  remove_fillers
  set before [stch_placement $block]

  proc stch_guides { block } {
    set guides [dict create]
    foreach net [$block getNets] {
      set boxes {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [[$guide getLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      dict set guides [$net getName] $boxes
    }
    return $guides
  }
  set guides_before [stch_guides $block]

  # Cells that the repair left unchanged are locked, so that only new and
  # resized cells move.
  proc stch_legalize { block placement } {
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [dict exists $placement $name] && [$inst getPlacementStatus] eq "PLACED"
           && [lindex [dict get $placement $name] 2] eq [[$inst getMaster] getName] } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }

    # Where the rows near a new cell are full, its neighbours must move, and
    # their nets are then routed again as well.
    if { [catch { log_cmd detailed_placement } message] } {
      utl::warn FLW 956 "legalization around locked cells failed, neighbours may move: $message"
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
  }

  # -------------------------------------------------------------------------
  # Functional mode
  # -------------------------------------------------------------------------
  # The routing layers and capacity of global routing apply to the ECO too.
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental

  # The hook can add and legalize cells before the incremental router starts
  # (port buffers, on a database routed before the flow had them).  Each cell
  # it changed is moved one site away and back, so that the router sees its
  # nets and routes them again.
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if { [dict exists $before $name] && [dict get $before $name] eq $now } {
      continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site}] $y
    $inst setLocation $x $y
  }

  # Slew and capacitance are repaired on the extracted wires first.  The
  # repair after global routing kept a 20 % slew margin on its estimates,
  # yet run route-04's routed layout failed sign-off's 320 ps limit on 101
  # pins (scan enables of the offset table and the register port), which
  # its extracted wires show and the estimates did not.
  #
  # The flow's dont-use list holds for these two repairs.  Without it, run
  # route-05's slew repair placed an HB1xp67 delay cell as a wire buffer,
  # which drove its routed net at 387 ps.
  set_dont_use $::env(DONT_USE_CELLS)
  report_check_types -max_slew -max_capacitance -violators \
    > $::env(REPORTS_DIR)/5_4_eco_electrical_before.rpt

  # -------------------------------------------------------------------------
  # Load split of wide nets
  # -------------------------------------------------------------------------
  # A net of many loads whose far loads miss the slew limit is limited by
  # its own wire, not by its driver.  Run route-06's 49-load select nets of
  # the texel read path kept 394 ps at a BUFx16f, and the slew repair only
  # put a second BUFx16f at the driver (-58.3 ps).  Such a net's loads are
  # cut in halves across the longer side of their box until each group has
  # at most 16 loads, and each group gets a buffer at its centre.  Clock
  # nets are left to the tree.
  proc stch_slew_pins { report } {
    set pins {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if { [regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin] } {
        lappend pins $pin
      }
    }
    close $file
    return $pins
  }

  proc stch_halves { iterms group } {
    if { [llength $iterms] <= $group } {
      return [list $iterms]
    }
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted {}
    foreach iterm $iterms {
      lappend sorted [list [lindex [$iterm getAvgXY] $axis] [$iterm getId] $iterm]
    }
    set sorted [lsort -real -index 0 [lsort -integer -index 1 $sorted]]
    set half [expr {[llength $sorted] / 2}]
    set low {}
    set high {}
    foreach item [lrange $sorted 0 [expr {$half - 1}]] {
      lappend low [lindex $item 2]
    }
    foreach item [lrange $sorted $half end] {
      lappend high [lindex $item 2]
    }
    return [concat [stch_halves $low $group] [stch_halves $high $group]]
  }

  set split_group  16
  set split_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set split_nets [dict create]
  foreach pin [stch_slew_pins $::env(REPORTS_DIR)/5_4_eco_electrical_before.rpt] {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set clock 0
    foreach net_iterm [$net getITerms] {
      if { [[$net_iterm getMTerm] getSigType] eq "CLOCK" } {
        set clock 1
      }
    }
    if { !$clock && [llength [$net getITerms]] > $split_group + 1 && [llength [$net getBTerms]] == 0 } {
      dict set split_nets [$net getName] $net
    }
  }
  set split_count 0
  foreach name [lsort [dict keys $split_nets]] {
    set net [dict get $split_nets $name]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    set groups [stch_halves $loads $split_group]
    foreach group $groups {
      set x 0.0
      set y 0.0
      set regions {}
      foreach iterm $group {
        lappend regions [[$iterm getInst] getGroup]
        lassign [$iterm getAvgXY] ok load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      set x [expr {round($x / [llength $group])}]
      set y [expr {round($y / [llength $group])}]
      # insert_buffer legalizes the new cell at once, and stopped on a
      # division by zero in the detailed placer here, so the buffer is made
      # in the database and legalized with the repair's cells.
      set buffer [odb::dbInst_create $block $split_master eco_split_$split_count]
      set group_net [odb::dbNet_create $block eco_split_${split_count}_net]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $group_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $group_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED

      # A buffer outside its loads' placement group is legalized out of
      # their fence, so it joins the group when they share one.
      set regions [lsort -unique $regions]
      if { [llength $regions] == 1 && $regions ne "NULL" } {
        $regions addInst $buffer
      }
      incr split_count
    }
    utl::info FLW 962 "$name: [llength $loads] loads split into [llength $groups] groups"
  }
  utl::info FLW 963 "[dict size $split_nets] nets with slew misses split by $split_count buffers"

  repair_design_helper
  report_check_types -max_slew -max_capacitance -violators \
    > $::env(REPORTS_DIR)/5_4_eco_electrical_after.rpt

  # Setup is repaired next, on the same wires.  A net that the repair
  # changes loses its extracted parasitics and is timed without wire
  # (EST-0027), which reads fast, so the repair aims 10 ps above zero and
  # the routed layout is extracted again after the ECO.  Global-route
  # estimates for the changed nets were tried on route-04's routed
  # database: they read about 20 ps slower than extraction on the failing
  # paths (-38.3 against -17.6 ps), and the repair ended at -32.7 ps where
  # it reached +0.4 ps on the extracted wires alone.
  log_cmd repair_timing -setup -setup_margin 10 \
    -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
  stch_report
  unset_dont_use $::env(DONT_USE_CELLS)

  # The hold repair runs without the flow's dont-use list, as it did before.
  # With the list it stalled at -66.6 ps on run route-02's database, where
  # it reached +5.0 ps without it.
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
  stch_legalize $block $before

  # Where the new buffers crowd the rows the incremental router can end with
  # overflow (GRT-0116 on run route-02's database).  The detailed router is
  # left to resolve it, as it has the real tracks.
  log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  # -------------------------------------------------------------------------
  # Shift mode
  # -------------------------------------------------------------------------
  # The timer's second mode does not switch back reliably, so the constraints
  # are replaced.  That drops the parasitics as well, and the shift repair
  # works on global-route estimates, made again after the SDC because of its
  # port loads.
  if { [env_var_exists_and_non_empty STCH_ECO_SHIFT_SDC] } {
    sta::clear_sta
    estimate_parasitics -global_routing

    # The functional SDC enables the clear-to-output arcs, a session setting
    # that clearing keeps, and shift times the reset through its bypass.
    set ::sta_preset_clear_arcs_enabled 0
    set ::clock_tree_built 1
    read_sdc $::env(STCH_ECO_SHIFT_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    report_worst_slack -min -digits 1

    set placement [stch_placement $block]
    global_route -start_incremental
    log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
    stch_legalize $block $placement
    log_cmd global_route -end_incremental -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_shift.rpt
  } else {
    utl::info FLW 950 "STCH_ECO_SHIFT_SDC is not set, so shift-mode hold is not repaired"
  }

  # -------------------------------------------------------------------------
  # Wires to route again
  # -------------------------------------------------------------------------
  # The repair and the global router already remove the wires of the nets
  # they change, so the counts below are mostly of nets without wires.
  # The changed cells' boxes go to the route session, which clears the
  # nets of scan flop pins near them (see there).
  set touched [dict create]
  set changed 0
  set changed_file [open $::env(RESULTS_DIR)/5_4_eco_changed.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if { [dict exists $before $name] && [dict get $before $name] eq $now } {
      continue
    }
    incr changed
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
  utl::info FLW 951 "$changed cells new, moved or resized, on [dict size $touched] nets"

  # A net whose guides moved is routed again as well, so that no routed net
  # keeps wires outside its new guides.
  set moved 0
  dict for {name boxes} [stch_guides $block] {
    if { [dict exists $touched $name] } {
      continue
    }
    if { ![dict exists $guides_before $name] || [dict get $guides_before $name] ne $boxes } {
      dict set touched $name [$block findNet $name]
      incr moved
    }
  }
  utl::info FLW 952 "$moved further nets with new guides"

  # STCH_ECO_FULL_REROUTE=1 clears every signal wire and keeps the guides, as
  # the ECO did before it routed incrementally.  Run route-02's database was
  # routed clean that way in 83 minutes and 35 GB on 8 threads, so it is the
  # fallback for an incremental route that does not converge.
  if { [env_var_equals STCH_ECO_FULL_REROUTE 1] } {
    set cleared [stch_clear_wires [$block getNets]]
  } else {
    set cleared [stch_clear_wires [dict values $touched]]
  }
  utl::info FLW 953 "$cleared routed nets lose their wires here"

  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# ===========================================================================
# Detailed routing
# ===========================================================================
# The router rips up and reroutes nets in its windows round a change,
# whatever their wire type: in run eco-02 it changed 80 nets that the ECO
# had not touched, 8 of the 10 clock tree nets with the non-default rule
# among them, and it could not join some of the wires it kept to their
# scan flop pins again (DRT-1231).  With STCH_ECO_HOLD at 1 the router
# therefore runs in a scratch session of its own, built from a
# DEF in which every net that keeps its wire is special wiring, and sees
# only the cleared nets (flow/eco_hold.tcl):
#
#   route    the database's session: clears the nets of earlier attempts'
#            retry file, writes the cleared database, and the DEF, guides
#            and list of nets for the scratch session
#   scratch  pin access and the router on the DEF; the routed wires are
#            written op by op
#   splice   the database's session: the wires copied back, antennas,
#            fill, the database, extraction and timing
#
# Held routing is not the default (the Makefile sets STCH_ECO_HOLD to 0):
# run release-1.2's held route left corner-to-corner spacing errors between
# new and held wires, which the router's report did not show and the kit
# deck found at sign-off.  With STCH_ECO_HOLD at 0
# the route session routes in place as run eco-02 and release 1.1 did, after clearing the nets of scan flop pins
# met without a via near a change, and the scratch and splice sessions do
# nothing.
#
# Each attempt, STCH_ECO_ATTEMPT, starts from 5_4_eco.odb.  Should the
# router stop on DRT-1231 (a pin without an access point), or pin access
# leave a pin of a net to route without one, the session writes the pins
# to 5_4_eco_retry.txt and fails, and the next attempt clears their nets
# (with held nets, also every net with a wire on M1 to M3 within
# STCH_ECO_ACCESS_HALO um of them).  With held nets, a scratch route that leaves violations naming
# held nets writes those nets there too, and the next attempt routes them
# as well: run eco-03's first scratch route kept 6 violations from its 7th
# pass to its 21st, when the run was stopped, with every neighbour held.
# The third attempt takes everything that the first two named; without
# held nets it routes the whole block again.
#
# A router that stops is not run again in the same session.  Run route-07's
# ECO and the release run's did that: the router then began its third run
# with the 69 markers of the second, which had stopped at 60 % of its third
# pass, and ended with the same 69 markers, on none of which it worked in
# its later passes (0 s each).  Its own check (drt::check_drc) found none
# of them in the database that the session wrote, in ten windows round
# them, four of the shorts' included (runs/eco-02.rst).
set hold [env_var_equals STCH_ECO_HOLD 1]
if { !${hold} && $step in {scratch splice} } {
  exit
}
set attempt 1
if { [env_var_exists_and_non_empty STCH_ECO_ATTEMPT] } {
  set attempt $::env(STCH_ECO_ATTEMPT)
}
set results $::env(RESULTS_DIR)
set retry_file $results/5_4_eco_retry.txt
set scratch_def $results/5_4_eco_scratch.def
set scratch_guides $results/5_4_eco_scratch.guide
set route_nets $results/5_4_eco_route_nets.txt
set wires_file $results/5_4_eco_wires.txt
set sums_file $results/5_4_eco_sums.txt

set halo 0.2
if { [env_var_exists_and_non_empty STCH_ECO_ACCESS_HALO] } {
  set halo $::env(STCH_ECO_ACCESS_HALO)
}

# Pin access takes the kit's settings of the main route.
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# The router's settings are the main route's (flow/route.mk), whose log and
# report options are left out.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Standard-cell pins of nets to route that pin access leaves without an
# access point.
# Macro pins are left out: their access points are not kept as preferred
# ones of the pin, so every one of them read as without access, and run
# route-06's ECO cleared 1,409 nets round the 1,741 pins of the seven
# memories while pin access itself reported no standard-cell pin without
# an access point.
proc stch_no_access { block } {
  set iterms {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        continue
      }
      if { [llength [$iterm getPrefAccessPoints]] == 0 } {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

# Nets with a routed shape on M1 to M3 that overlaps one of the pins' boxes
# grown by the halo.  The boxes are kept in bins of 2 um.
proc stch_access_blockers { block iterms halo_um } {
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr { round($halo_um * $dbu) }]
  set bin [expr { 2 * $dbu }]
  set boxes {}
  set nets {}
  foreach iterm $iterms {
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
    set box [$iterm getBBox]
    set x0 [expr { [$box xMin] - $halo }]
    set y0 [expr { [$box yMin] - $halo }]
    set x1 [expr { [$box xMax] + $halo }]
    set y1 [expr { [$box yMax] + $halo }]
    stch_bin_add boxes $bin $x0 $y0 $x1 $y1
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire eq "NULL" || [dict exists $nets [$net getName]] } {
      continue
    }
    set hit 0
    $paths begin $wire
    while { !$hit && [$paths getNextPath $path] } {
      while { !$hit && [$paths getNextShape $pshape] } {
        set layer [$pshape cget -layer]
        if { [$layer getRoutingLevel] > 3 && [$layer getRoutingLevel] != 0 } {
          continue
        }
        set shape [$pshape cget -shape]
        set hit [stch_bin_hit $boxes $bin \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    if { $hit } {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Standard-cell pins that the log's DRT-1231 lines name.  The error itself
# carries only its number, so the pins are taken from the log.
proc stch_unreachable { block } {
  set pins {}
  if { ![env_var_exists_and_non_empty RUN_LOG_NAME_STEM] } {
    return $pins
  }
  set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  foreach line [split [read $log] "\n"] {
    if { ![string match "*DRT-1231*" $line] } {
      continue
    }
    foreach word [regexp -all -inline {[^\s(),']+} $line] {
      set iterm [$block findITerm $word]
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
        lappend pins $word
      }
    }
  }
  close $log
  return [lsort -unique $pins]
}

# A session that found pins without access, or router violations against
# held nets, ends here, naming the pins or nets for the next attempt.  Each
# line of the retry file is "pin NAME" or "net NAME".
proc stch_retry { kind names what } {
  global retry_file attempt
  if { [llength $names] == 0 || $attempt >= 3 } {
    return
  }
  set file [open $retry_file a]
  foreach name $names {
    puts $file [list $kind $name]
  }
  close $file
  utl::error FLW 954 "attempt $attempt: $what, [llength $names] [expr {$kind eq "pin" ? "pins whose nets and neighbours" : "held nets that"}] the next attempt clears: [join [lrange $names 0 19]]"
}

# Signal nets that the router's violations name and that the scratch
# session holds as special wiring.  The supplies are left out.
proc stch_held_in_markers { block report } {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
      continue
    }
    # Split on white space, not as a Tcl list, which would drop the
    # backslashes of escaped names such as a\[2\].
    foreach source [regexp -all -inline {\S+} $sources] {
      if { ![regexp {^net:(.+)$} $source -> name] } {
        continue
      }
      set net [$block findNet $name]
      if { $net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
        lappend nets $name
      }
    }
  }
  close $file
  return [lsort -unique $nets]
}

# Routed nets that the session leaves without a wire, for the log.
proc stch_to_route { block } {
  set count 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL"
         && [$net getITermCount] + [$net getBTermCount] > 1 } {
      incr count
    }
  }
  return $count
}

# ---------------------------------------------------------------------------
# Scan flop pins met without a via
# ---------------------------------------------------------------------------
# The D, SI and SE pins of SDFHx1 carry an M2 bar beside their M1 shape, and
# the main route meets many of them with an M2 wire that ends on the bar,
# without a via and away from the pin's access points: 21,917 pins of the
# release 1.0 layout (12,691 SI, 5,316 D, 3,810 SE; 100 of other cells).
# Both DRT-1231 stops of run route-07's ECO, and of the release run's, were
# at such pins (the D pins of u_point_fifo_l1.u_queue.g_entry[11].data[56]
# and u_map_l1.u_axis.g_step[4].g_next.y_q[15], met at the bar's west end,
# 291 nm from the cell's edge, where the preferred access points lie at
# 405 nm), 6.0 and 5.2 um from the nearest changed cell, on nets that the
# ECO had not touched.  The router reroutes nets round a change and keeps
# their wires outside its window, and it evidently cannot join such a kept
# wire to the pin again (runs/eco-02.rst).  The nets of such pins within
# STCH_ECO_PLANAR_HALO um of a changed cell therefore lose their wires here
# and are routed from the access points.
proc stch_planar_pins { block changed_file halo_um } {
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr { round($halo_um * $dbu) }]
  set bin [expr { 4 * $dbu }]
  set bins [dict create]
  set file [open $changed_file]
  foreach line [split [read $file] "\n"] {
    if { [llength $line] != 5 } {
      continue
    }
    lassign $line name x0 y0 x1 y1
    set x0 [expr { $x0 - $halo }]
    set y0 [expr { $y0 - $halo }]
    set x1 [expr { $x1 + $halo }]
    set y1 [expr { $y1 + $halo }]
    stch_bin_add bins $bin $x0 $y0 $x1 $y1
  }
  close $file

  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set nets {}
  set pins 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire eq "NULL" } {
      continue
    }
    # standard-cell pins of the net near a changed cell
    set near {}
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        continue
      }
      set box [list [[$iterm getBBox] xMin] [[$iterm getBBox] yMin] \
                 [[$iterm getBBox] xMax] [[$iterm getBBox] yMax]]
      if { [stch_bin_hit $bins $bin {*}$box] } {
        lappend near $box
      }
    }
    if { [llength $near] == 0 } {
      continue
    }
    # the net's vias
    set vias {}
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $pshape] } {
        set shape [$pshape cget -shape]
        if { [$shape isVia] } {
          lappend vias [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    set planar 0
    foreach pin $near {
      lassign $pin px0 py0 px1 py1
      set met 0
      foreach via $vias {
        lassign $via vx0 vy0 vx1 vy1
        if { $vx0 < $px1 && $vx1 > $px0 && $vy0 < $py1 && $vy1 > $py0 } {
          set met 1
          break
        }
      }
      if { !$met } {
        incr planar
      }
    }
    if { $planar > 0 } {
      lappend nets $net
      incr pins $planar
    }
  }
  utl::info FLW 968 "$pins standard-cell pins within $halo_um um of a changed cell are met without a via, on [llength $nets] nets"
  return $nets
}

# ---------------------------------------------------------------------------
# Route session
# ---------------------------------------------------------------------------
if { $step eq "route" } {
  load_design 5_4_eco.odb 5_4_routed.sdc
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  if { $attempt == 1 } {
    file delete $retry_file
  } elseif { $attempt == 2 || $hold } {
    # The retry file holds what every earlier attempt named.
    set pins {}
    set nets {}
    set file [open $retry_file]
    foreach line [split [string trim [read $file]] "\n"] {
      lassign $line kind name
      if { $kind eq "pin" } {
        lappend pins [$block findITerm $name]
      } else {
        lappend nets [$block findNet $name]
      }
    }
    close $file
    # In place, the router may reroute a pin's neighbours itself, and the
    # pins' own nets are cleared as release 1.1 did; held, the neighbours
    # within the halo are cleared too.
    set nets [concat $nets [lmap pin $pins { $pin getNet }]]
    if { $hold } {
      set nets [concat $nets [stch_access_blockers $block $pins $halo]]
    }
    utl::info FLW 967 "attempt $attempt: [stch_clear_wires $nets] nets lose their wires: those named by earlier attempts, and those of [llength $pins] pins without access[expr {$hold ? " and within $halo um of them" : ""}]"
  } else {
    utl::warn FLW 959 "attempt $attempt: [stch_clear_wires [$block getNets]] routed nets lose their wires, and the whole block is routed again"
  }

  # Every routed net's wire is summed up before the route, so that the log
  # can name the nets that the route changed without being asked to.  The
  # sum is a checksum of the wire's ops (flow/eco_hold.tcl), patches
  # included: the wire length that the database reports changes for every
  # net once the router has written its wires back (all 431 nets of the
  # flow's gcd design, of which 5 changed their shapes).
  set sums_before [stch_wire_sums $block]

  if { $hold } {
    utl::info FLW 957 "[stch_to_route $block] nets to route"
    set file [open $sums_file w]
    puts $file $sums_before
    close $file
    orfs_write_db $results/5_4_eco_clear.odb
    # The non-default rule's nets are widened on M4 to M7, where the
    # clock trunk and the tree's upper levels run.
    stch_hold_write $block $scratch_def $scratch_guides $route_nets {4 5 6 7}
    exit
  }

  # Pin access is computed here, and the router takes it from the
  # database.  A standard-cell pin that pin access leaves without an access
  # point has its own net cleared and every net with a wire or via on M1 to
  # M3 within STCH_ECO_ACCESS_HALO um of it, and pin access runs again, up
  # to three times.
  for { set round 1 } { 1 } { incr round } {
    log_cmd pin_access {*}$access_args
    set blocked [stch_no_access $block]
    utl::info FLW 958 "pin access round $round: [llength $blocked] pins without an access point"
    if { [llength $blocked] == 0 || $round > 3 } {
      break
    }
    set cleared [stch_clear_wires [stch_access_blockers $block $blocked $halo]]
    utl::info FLW 961 "$cleared routed nets at those pins lose their wires"
    if { $cleared == 0 } {
      break
    }
  }

  set planar_halo 8
  if { [env_var_exists_and_non_empty STCH_ECO_PLANAR_HALO] } {
    set planar_halo $::env(STCH_ECO_PLANAR_HALO)
  }
  if { $attempt < 3 } {
    set cleared [stch_clear_wires [stch_planar_pins $block \
      $results/5_4_eco_changed.txt $planar_halo]]
    utl::info FLW 969 "$cleared routed nets with such pins lose their wires"
  }
  utl::info FLW 957 "[stch_to_route $block] nets to route"
  set sums_before [stch_wire_sums $block]

  if { [catch { log_cmd detailed_route {*}$route_args -no_pin_access } message] } {
    if { [string match "*DRT-1231*" $message] } {
      stch_retry pin [stch_unreachable $block] "the router stopped on DRT-1231"
    }
    error $message
  }
}

# ---------------------------------------------------------------------------
# Scratch session
# ---------------------------------------------------------------------------
if { $step eq "scratch" } {
  set block [stch_scratch_load $scratch_def $scratch_guides]
  log_cmd pin_access {*}$access_args
  set blocked [stch_no_access $block]
  utl::info FLW 958 "pin access: [llength $blocked] pins of nets to route without an access point"
  stch_retry pin [lmap iterm $blocked { $iterm getName }] "pin access found no access point"

  # With every other net held, the router's passes stop gaining once the
  # violations left lie against held nets: run eco-03's first route kept 6
  # violations from its 7th pass to its 21st, when it was stopped.  An
  # attempt that can hand its violations on to the next one therefore ends
  # after STCH_ECO_HOLD_END_ITER passes (16 by default); the third attempt
  # takes the main route's number.
  set args $route_args
  set end_iter 16
  if { [env_var_exists_and_non_empty STCH_ECO_HOLD_END_ITER] } {
    set end_iter $::env(STCH_ECO_HOLD_END_ITER)
  }
  set at [lsearch -exact $args -droute_end_iter]
  if { $attempt < 3 && $at >= 0 } {
    lset args [expr { $at + 1 }] $end_iter
  } elseif { $attempt < 3 } {
    lappend args -droute_end_iter $end_iter
  }
  if { [catch { log_cmd detailed_route {*}$args -no_pin_access } message] } {
    if { [string match "*DRT-1231*" $message] } {
      stch_retry pin [stch_unreachable $block] "the router stopped on DRT-1231"
    }
    error $message
  }
  # Violations that name a held net are left to the next attempt, which
  # routes that net as well.
  set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  if { $violations > 0 } {
    stch_retry net [stch_held_in_markers $block $::env(REPORTS_DIR)/5_4_eco_drc.rpt] \
      "$violations router violations are left"
  }
  if { [stch_wire_dump $block $route_nets $wires_file] > 0 } {
    utl::error FLW 956 "the router left nets unrouted"
  }
  exit
}

# ---------------------------------------------------------------------------
# Splice session
# ---------------------------------------------------------------------------
if { $step eq "splice" } {
  load_design 5_4_eco_clear.odb 5_4_routed.sdc
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  set file [open $sums_file]
  set sums_before [read $file]
  close $file
  stch_wire_replay $block $wires_file
}

set sums_after [stch_wire_sums $block]
set rerouted {}
dict for {name sum} $sums_before {
  if { ![dict exists $sums_after $name] || [dict get $sums_after $name] ne $sum } {
    lappend rerouted $name
  }
}
utl::info FLW 970 "[llength $rerouted] nets that kept their wires into the route were changed by it[expr {[llength $rerouted] ? ": [join [lrange $rerouted 0 49]]" : ""}]"

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# A repair round routes in this session, so it runs only in place.
if { !$hold && !$::env(SKIP_ANTENNA_REPAIR_POST_DRT)
     && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
  set iteration 1
  if { [repair_antennas] } {
    log_cmd detailed_route {*}$route_args
  }
  while { [check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    log_cmd detailed_route {*}$route_args
    incr iteration
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
if { $violations > 0 } {
  utl::warn FLW 955 "$violations detailed routing violations are left"
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Extraction rewrites the routed wires without the router's patch shapes
# (on the flow's gcd design, 507 patches before extract_parasitics and none
# after), and run route-04's final layout lost its 300,616 patches that way.
# The database is therefore written before extraction.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# ---------------------------------------------------------------------------
# Timing after the ECO
# ---------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
stch_report
