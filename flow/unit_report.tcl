# ===========================================================================
# unit_report.tcl : cells, area, flops and SLVT share by unit
# ===========================================================================

source [file join [file dirname [info script]] cell_units.tcl]

read_db $::env(STCH_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set unit_of [cell_units $block]

# ---------------------------------------------------------------------------
# Count by top-level instance
# ---------------------------------------------------------------------------
# Taps, fill and macros are left out.  Combinational cells count with the
# unit of their nearest driving register.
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
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [$master getType] ne "CORE" } {
    continue
  }
  set unit [dict get $unit_of $inst]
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
  if { [regexp {^(BUF|HB|TIE)} $master_name] } {
    dict incr buffers total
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
puts [format "%-24s %8d" "buffers and ties" [value $buffers total]]
puts [format "%-24s %8d" "logic cells" [expr {[dict get $cells total] - [value $buffers total]}]]
