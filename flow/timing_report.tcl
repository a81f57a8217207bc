# ===========================================================================
# timing_report.tcl : slow-corner slack and worst paths by unit
# ===========================================================================

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour { LVT RVT SLVT } {
  foreach lib [glob $kit/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}_SS_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $kit/fakeram_256x128.lib
read_liberty $kit/fakeram_256x64.lib

read_db $::env(STCH_DB)
read_sdc $::env(STCH_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
# Clocks are ideal before the tree, so hold is shown for reference only.
puts [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ---------------------------------------------------------------------------
# Worst paths by unit
# ---------------------------------------------------------------------------
proc unit_of { pin } {
  set name [get_full_name $pin]

  # flat netlist: a register keeps its unit as a dotted prefix
  if { [regexp {^(u_[^./]+)\.} $name -> unit] } {
    return $unit
  }
  set parts [split $name "/"]
  if { [llength $parts] == 1 } {
    return "port"
  }
  if { [llength $parts] == 2 } {
    return "(top)"
  }
  return [lindex $parts 0]
}

set count $::env(STCH_PATHS)
set paths [find_timing_paths -path_delay max -group_path_count 5000 \
  -endpoint_path_count 1 -sort_by_slack]
set ranked {}
foreach path $paths {
  lappend ranked [list [sta::time_sta_ui [$path slack]] $path]
}
puts [format "%-8s %-18s %-18s %s" slack_ps start_unit end_unit endpoint]
set pairs {}
foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
  lassign $entry slack path
  set start [unit_of [lindex [[$path path] pins] 0]]
  set end   [unit_of [$path pin]]
  puts [format "%-8.1f %-18s %-18s %s" $slack $start $end [get_full_name [$path pin]]]
  dict incr pairs "$start -> $end"
}
puts ""
dict for { pair number } $pairs {
  puts [format "%3d  %s" $number $pair]
}

# ---------------------------------------------------------------------------
# Worst endpoint slack by unit
# ---------------------------------------------------------------------------
set worst {}
set endpoints {}
foreach entry $ranked {
  lassign $entry slack path
  set unit [unit_of [$path pin]]
  if { ![dict exists $worst $unit] || $slack < [dict get $worst $unit] } {
    dict set worst $unit $slack
  }
  if { $slack < 0 } {
    dict incr endpoints $unit
  }
}
puts ""
puts [format "%-18s %10s %10s" unit worst_ps failing]
foreach unit [lsort [dict keys $worst]] {
  set failing [expr {[dict exists $endpoints $unit] ? [dict get $endpoints $unit] : 0}]
  puts [format "%-18s %10.1f %10d" $unit [dict get $worst $unit] $failing]
}
