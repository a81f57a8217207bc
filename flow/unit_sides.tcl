# ===========================================================================
# unit_sides.tcl : placed cell area by unit west, between, east of caches
# ===========================================================================

source [file join [file dirname [info script]] cell_units.tcl]

read_db $::env(STCH_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set unit_of [cell_units $block]

# ---------------------------------------------------------------------------
# Column edges
# ---------------------------------------------------------------------------
set west_edge 1e12
set east_edge -1e12
set caches 0
foreach inst [$block getInsts] {
  if { [regexp {^u_cache_l[01][/.]} [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    set west_edge [expr {min($west_edge, [$box xMin])}]
    set east_edge [expr {max($east_edge, [$box xMax])}]
    incr caches
  }
}
if { $caches != 4 } {
  utl::error FLW 961 "expected four cache macros, found $caches"
}

# ---------------------------------------------------------------------------
# Area by unit and side
# ---------------------------------------------------------------------------
# A cell counts on the side of its centre.  Taps, fill and macros are left
# out.
proc area_at { table unit side } {
  if { [dict exists $table $unit $side] } {
    return [dict get $table $unit $side]
  }
  return 0.0
}

set area_of {}
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || ![$inst isPlaced] } {
    continue
  }
  set unit [dict get $unit_of $inst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if { $x < $west_edge } {
    set side west
  } elseif { $x > $east_edge } {
    set side east
  } else {
    set side between
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict set area_of $unit $side [expr {[area_at $area_of $unit $side] + $area}]
  dict set area_of total $side [expr {[area_at $area_of total $side] + $area}]
  if { $unit ni $units } {
    lappend units $unit
  }
}

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_h  [expr {[$core dy] / double($dbu)}]
puts [format "core %.2f x %.2f um, caches from x = %.2f to %.2f um" \
  [expr {$core_x1 - $core_x0}] $core_h [expr {$west_edge / double($dbu)}] [expr {$east_edge / double($dbu)}]]
puts [format "%-24s %10s %10s %10s" unit west_um2 between_um2 east_um2]
foreach unit [concat [lsort $units] total] {
  puts [format "%-24s %10.1f %10.1f %10.1f" $unit [area_at $area_of $unit west] \
    [area_at $area_of $unit between] [area_at $area_of $unit east]]
}
