# ===========================================================================
# unit_report.tcl : cells, area, flops and SLVT share by unit
# ===========================================================================

read_db $::env(STCH_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Count by top-level instance
# ---------------------------------------------------------------------------
# Taps, fill and macros are left out, so the figures are logic cells.
proc value { table key } {
  if { [dict exists $table $key] } {
    return [dict get $table $key]
  }
  return 0
}

set units {}
set cells {}
set area_of {}
set slvt {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [$master getType] ne "CORE" } {
    continue
  }
  set unit [lindex [split [$inst getName] "/."] 0]
  if { [llength [split [$inst getName] "/."]] == 1 } {
    set unit "(top)"
  }
  dict incr cells $unit
  dict incr cells total
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict set area_of $unit [expr {[value $area_of $unit] + $area}]
  dict set area_of total [expr {[value $area_of total] + $area}]
  if { [regexp {_SL$} $master_name] } {
    dict incr slvt $unit
    dict incr slvt total
  }
  if { [regexp {^(SDF|DFF|ASYNC_DFF)} $master_name] } {
    dict incr flops $unit
    dict incr flops total
  }
  if { $unit ni $units } {
    lappend units $unit
  }
}

set ranked {}
foreach unit $units {
  lappend ranked [list $unit [dict get $cells $unit]]
}
set units {}
foreach entry [lsort -integer -decreasing -index 1 $ranked] {
  lappend units [lindex $entry 0]
}

puts [format "%-24s %8s %10s %8s %7s" unit cells area_um2 flops slvt_%]
foreach unit [concat $units total] {
  puts [format "%-24s %8d %10.1f %8d %7.1f" $unit \
    [dict get $cells $unit] [dict get $area_of $unit] [value $flops $unit] \
    [expr {100.0 * [value $slvt $unit] / [dict get $cells $unit]}]]
}
