# ===========================================================================
# scan_stitch.tcl : eight scan chains ordered by branch and location
# ===========================================================================

# ORFS sources this file inside a procedure.
global domain_of

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count 8
set band_height [expr {round(10.0 * $dbu)}]

# ---------------------------------------------------------------------------
# Clock domain and gate of a clock pin
# ---------------------------------------------------------------------------
# The clock net is traced back through buffers, inverters and clock gates
# to its port.  The first clock gate met names the flop's branch of the
# tree, or "" for a flop on the ungated tree.
proc clock_source { iterm } {
  set net  [$iterm getNet]
  set gate ""
  for { set depth 0 } { $depth < 16 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return [list "" $gate]
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input eq "NULL" } {
      set input [$inst findITerm A]
    } elseif { $gate eq "" } {
      set gate [$inst getName]
    }
    if { $input eq "NULL" } {
      return [list "" $gate]
    }
    set net [$input getNet]
  }
  return [list "" $gate]
}

proc driver_inst { net } {
  if { $net eq "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# ---------------------------------------------------------------------------
# Scan flops by domain and branch
# ---------------------------------------------------------------------------
# The tree builder balances gated branches against each other coarsely, so
# two flops on different branches can be clocked 160 ps apart (run
# route-01).  A chain therefore visits the flops of one branch in a row and
# crosses between branches only once per branch, which leaves few shift
# paths for hold repair.
set branches [dict create]
foreach inst [$block getInsts] {
  if { ![string match "SDFH*" [[$inst getMaster] getName]] } {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] port gate
  if { $port ne "core_clk" && $port ne "cfg_clk" } {
    utl::error FLW 931 "scan flop [$inst getName] has no clock port"
  }
  dict set domain_of $inst $port
  dict lappend branches [list $port $gate] $inst
}

# Serpentine order of points in bands of the given height
proc serpentine { entries height } {
  set keyed {}
  foreach entry $entries {
    lassign $entry item x y
    set band [expr {int($y / $height)}]
    lappend keyed [list $item $band [expr {$band % 2 == 0 ? $x : -$x}]]
  }
  set ordered {}
  foreach entry [lsort -real -index 1 [lsort -real -index 2 $keyed]] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

# Branches in serpentine order of their centres, flops within a branch in
# serpentine order of their locations
set order {}
foreach port {core_clk cfg_clk} {
  set centres {}
  dict for {key flops} $branches {
    if { [lindex $key 0] ne $port } {
      continue
    }
    set points {}
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
      lassign [$flop getLocation] x y
      lappend points [list $flop $x $y]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $flops]
    lappend centres [list [serpentine $points $band_height] \
                       [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  foreach branch [serpentine $centres [expr {3 * $band_height}]] {
    lappend order {*}$branch
  }
}
set total [llength $order]
if { $total < $chain_count } {
  utl::error FLW 932 "only $total scan flops"
}

# ---------------------------------------------------------------------------
# Chain boundaries
# ---------------------------------------------------------------------------
# A chain must not end on the first stage of a synchronizer, whose data
# comes from the other clock domain, so such an end moves back one flop.
proc is_sync_first_stage { inst } {
  global domain_of
  set source [driver_inst [[$inst findITerm D] getNet]]
  while { $source ne "" && [regexp {^(BUF|INV|HB)} [[$source getMaster] getName]] } {
    set source [driver_inst [[$source findITerm A] getNet]]
  }
  if { $source eq "" || ![dict exists $domain_of $source] } {
    return 0
  }
  return [expr {[dict get $domain_of $source] ne [dict get $domain_of $inst]}]
}

set chains {}
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set end [expr {($chain + 1) * $total / $chain_count - 1}]
  set last $end
  while { $last > $start && [is_sync_first_stage [lindex $order $last]] } {
    incr last -1
  }
  if { $last != $end } {
    set flop  [lindex $order $last]
    set order [linsert [lreplace $order $last $last] $end $flop]
  }
  lappend chains [lrange $order $start $end]
  set start [expr {$end + 1}]
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
proc output_net { inst } {
  set iterm [$inst findITerm QN]
  if { [$iterm getNet] eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

proc new_cell { master_name name near } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set latches 0
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set flops [lindex $chains $chain]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }

  set previous ""
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    if { $previous ne "" && [dict get $domain_of $previous] ne [dict get $domain_of $flop] } {
      # Lockup latch on the launching clock, open in its low phase, so the
      # capturing domain gets half a cycle of hold margin.
      set latch [new_cell DLLx1_ASAP7_75t_L "scan_lockup_$chain\_$latches" $previous]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_$chain\_$latches\_q"]
      [$latch findITerm Q] connect $net
      incr latches
    }
    $scan_input connect $net
    set net [output_net $flop]
    set previous $flop
  }

  # scan_out is tied low in the RTL: its driver now takes the last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  if { [llength [$port_net getBTerms]] > 1 } {
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $scan_out connect $port_net
  }
  set driver [driver_inst $port_net]
  if { $driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]] } {
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $net
  } else {
    set tie_net $port_net
    foreach iterm [$port_net getITerms] {
      if { [$iterm isOutputSignal] } {
        $iterm disconnect
      }
    }
    set buffer [new_cell BUFx2_ASAP7_75t_L "scan_out_buffer_$chain" $previous]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  set tie [driver_inst $tie_net]
  if { $tie ne "" && [regexp {^TIE} [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1 } {
    odb::dbInst_destroy $tie
  }

  puts $report "chain $chain [llength $flops]"
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
}
close $report

utl::info FLW 933 "$total scan flops in $chain_count chains, $latches lockup latches"

# New cells of this stage and of the placer's repair join the supplies
global_connect
