# ===========================================================================
# floorplan.tcl : macro columns, keep-out and texel region
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]

# ---------------------------------------------------------------------------
# Macros by master and instance path
# ---------------------------------------------------------------------------
proc find_macro { master path } {
  set pattern "^[string map {/ {[/.]}} $path]\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "expected one $master at $path, found [llength $found]"
  }
  return [lindex $found 0]
}

set cache_l0_a [find_macro fakeram_256x128 u_cache_l0/u_sram_a/u_macro]
set cache_l0_b [find_macro fakeram_256x128 u_cache_l0/u_sram_b/u_macro]
set cache_l1_a [find_macro fakeram_256x128 u_cache_l1/u_sram_a/u_macro]
set cache_l1_b [find_macro fakeram_256x128 u_cache_l1/u_sram_b/u_macro]
set cost_0     [find_macro fakeram_256x128 u_seam_solve/u_cost_0/u_macro]
set cost_1     [find_macro fakeram_256x128 u_seam_solve/u_cost_1/u_macro]
set seam_bp    [find_macro fakeram_256x64  u_seam_solve/u_seam_bp/u_macro]

set macros [list $cache_l0_a $cache_l0_b $cache_l1_a $cache_l1_b $cost_0 $cost_1 $seam_bp]
set block_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    incr block_count
  }
}
if { $block_count != [llength $macros] } {
  utl::error FLW 902 "design holds $block_count macros, the floorplan places [llength $macros]"
}

set macro_w [expr {[[$cache_l0_a getMaster] getWidth] / double($dbu)}]
set macro_h [expr {[[$cache_l0_a getMaster] getHeight] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# ---------------------------------------------------------------------------
# Cache columns
# ---------------------------------------------------------------------------
# Every cache macro turns its pin edge to the channel, and its read-data
# pins (lowest 37 um in R0) to the middle of the column.  A stands on B
# with a 3.72 um gap, which keeps the M4 pins of both on their tracks.
# A column spans the core when the core is 171.72 um tall, and is centred
# between two channels of at least 14 um in a taller core.
set column_gap 3.72
set column_h   [expr {2 * $macro_h + $column_gap}]
set core_h     [expr {$core_y1 - $core_y0}]
set m4_pitch   [expr {[lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2] / double($dbu)}]
if { $core_h - $column_h < 2 * 14.0 } {
  set b_y $core_y0
} else {
  set b_y [expr {$core_y0 + floor(($core_h - $column_h) / 2.0 / $m4_pitch) * $m4_pitch}]
}
set a_y  [expr {$b_y + $macro_h + $column_gap}]
set l0_x [expr {$core_x0 + $::env(STCH_WEST_WIDTH)}]
set l1_x [expr {$l0_x + $macro_w + $::env(STCH_CHANNEL_WIDTH)}]

place_macro -macro_name [$cache_l0_a getName] -location [list $l0_x $a_y] -orientation MY
place_macro -macro_name [$cache_l0_b getName] -location [list $l0_x $b_y] -orientation R180
place_macro -macro_name [$cache_l1_a getName] -location [list $l1_x $a_y] -orientation R0
place_macro -macro_name [$cache_l1_b getName] -location [list $l1_x $b_y] -orientation MX

# ---------------------------------------------------------------------------
# Seam macros
# ---------------------------------------------------------------------------
# cost_0 stands back to back with L1_B and faces cost_1 across the seam
# logic.  cost_1 goes flush east unless the column leaves room for a
# 14 um channel beside it.  All three are flipped in y like the other
# macros flush south, so that their pins fall on the M4 tracks and the
# top edge of seam_bp clears the M6 straps.
set east_x0    [expr {$l1_x + $macro_w}]
set east_width [expr {$core_x1 - $east_x0}]
set cost_0_x   [expr {$east_x0 + 2 * $halo_x}]
set seam_span  70.0
if { $east_width < $seam_span + 14.0 } {
  set cost_1_x [expr {$core_x1 - $macro_w}]
} else {
  set cost_1_x [expr {$east_x0 + $seam_span - $macro_w}]
}
set bp_y [expr {$core_y0 + $macro_h + 2 * $halo_y}]

place_macro -macro_name [$cost_0 getName]  -location [list $cost_0_x $core_y0] -orientation R180
place_macro -macro_name [$cost_1 getName]  -location [list $cost_1_x $core_y0] -orientation MX
place_macro -macro_name [$seam_bp getName] -location [list $cost_0_x $bp_y]    -orientation R180

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Gaps between macros
# ---------------------------------------------------------------------------
# A gap narrower than 14 um between two macros gets no taps, so its rows
# are cut.  Rows are cut rather than blocked, because the global placer
# takes the area of every placement blockage off each texel region's room.
proc macro_box { inst } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Rows that meet the box keep only their whole sites west and east of it.
proc cut_rows_at { x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set x0 [expr {round($x0 * $dbu)}]
  set y0 [expr {round($y0 * $dbu)}]
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1 } {
      continue
    }
    set site       [$row getSite]
    set site_width [$site getWidth]
    set name       [$row getName]
    set origin_x   [$box xMin]
    set origin_y   [$box yMin]
    set end_x      [$box xMax]
    set orient     [$row getOrient]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $origin_x) / $site_width}]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL \
        $west_sites $site_width
    }
    set east_x     [expr {$origin_x + (($x1 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($end_x - $east_x) / $site_width}]
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_e $site $east_x $origin_y $orient HORIZONTAL \
        $east_sites $site_width
    }
  }
}

set count [llength $macros]
for { set i 0 } { $i < $count } { incr i } {
  for { set j [expr {$i + 1}] } { $j < $count } { incr j } {
    lassign [macro_box [lindex $macros $i]] ax0 ay0 ax1 ay1
    lassign [macro_box [lindex $macros $j]] bx0 by0 bx1 by1
    set overlap_x0 [expr {max($ax0, $bx0)}]
    set overlap_x1 [expr {min($ax1, $bx1)}]
    set overlap_y0 [expr {max($ay0, $by0)}]
    set overlap_y1 [expr {min($ay1, $by1)}]
    if { $overlap_y1 > $overlap_y0 } {
      set gap_x0 [expr {min($ax1, $bx1)}]
      set gap_x1 [expr {max($ax0, $bx0)}]
      if { $gap_x1 > $gap_x0 && $gap_x1 - $gap_x0 < 14.0 } {
        cut_rows_at $gap_x0 $overlap_y0 $gap_x1 $overlap_y1
      }
    }
    if { $overlap_x1 > $overlap_x0 } {
      set gap_y0 [expr {min($ay1, $by1)}]
      set gap_y1 [expr {max($ay0, $by0)}]
      if { $gap_y1 > $gap_y0 && $gap_y1 - $gap_y0 < 14.0 } {
        cut_rows_at $overlap_x0 $gap_y0 $overlap_x1 $gap_y1
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------------------
# Rows are cut at the box before taps and endcaps go in, so that neither
# they nor the rails enter it.
set keepout     $::env(STCH_KEEPOUT)
set keepout_x0  [expr {round(($die_x1 - $keepout) * $dbu)}]
set keepout_y0  [expr {round(($die_y1 - $keepout) * $dbu)}]
set keepout_x1  [expr {round($die_x1 * $dbu)}]
set keepout_y1  [expr {round($die_y1 * $dbu)}]
cut_rows_at [expr {$die_x1 - $keepout}] [expr {$die_y1 - $keepout}] $die_x1 $die_y1

odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
set tech [ord::get_db_tech]
foreach layer { M1 M2 M3 M4 M5 } {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}

# ---------------------------------------------------------------------------
# Texel regions
# ---------------------------------------------------------------------------
# Each lens's half of the register file, its read selection and its filter
# share one region that spans the channel, lens 0 above lens 1, so that both
# stand on the caches' read-data pins.  A region of half the cells in the
# full width is half as tall as one region for both lenses, and every read
# route stays inside one lens's box.  A margin on either side is left for
# the hold buffers of the cache inputs.
source [file join [file dirname [info script]] cell_units.tcl]
set unit_of [cell_units $block $texel_patterns]

set members {}
set member_area {texel_l0 0.0 texel_l1 0.0}
dict for { inst unit } $unit_of {
  if { $unit in { texel_l0 texel_l1 } } {
    dict lappend members $unit $inst
    set master [$inst getMaster]
    dict set member_area $unit [expr {[dict get $member_area $unit]
                                      + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
foreach lens { texel_l0 texel_l1 } {
  if { ![dict exists $members $lens] } {
    utl::error FLW 903 "no register file or filter cells of $lens found"
  }
}

set pin_y0 1e9
set pin_y1 -1e9
foreach inst [list $cache_l0_a $cache_l0_b $cache_l1_a $cache_l1_b] {
  foreach iterm [$inst getITerms] {
    if { [string match "rd_out*" [[$iterm getMTerm] getName]] } {
      set box [$iterm getBBox]
      set pin_y0 [expr {min($pin_y0, [$box yMin] / double($dbu))}]
      set pin_y1 [expr {max($pin_y1, [$box yMax] / double($dbu))}]
    }
  }
}

set hold_margin    4.0
set region_density 0.55
set region_x0 [expr {$l0_x + $macro_w + $halo_x + $hold_margin}]
set region_x1 [expr {$l1_x - $halo_x - $hold_margin}]
set centre_y  [expr {($pin_y0 + $pin_y1) / 2.0}]
set height_l0 [expr {[dict get $member_area texel_l0] / $region_density / ($region_x1 - $region_x0)}]
set height_l1 [expr {[dict get $member_area texel_l1] / $region_density / ($region_x1 - $region_x0)}]

# The boxes are snapped inward to whole sites and rows, or the legalizer
# leaves cells on their edges that the placement check rejects.
set row    [lindex [$block getRows] 0]
set site_w [[$row getSite] getWidth]
set row_h  [[$row getSite] getHeight]
set box_x0 [expr {[$core xMin] + int(ceil(($region_x0 * $dbu - [$core xMin]) / double($site_w))) * $site_w}]
set box_x1 [expr {[$core xMin] + int(floor(($region_x1 * $dbu - [$core xMin]) / double($site_w))) * $site_w}]
set split  [expr {[$core yMin] + int(round(($centre_y * $dbu - [$core yMin]) / double($row_h))) * $row_h}]

foreach { lens y0 y1 } [list \
    texel_l0 [expr {$split / double($dbu)}] [expr {min($core_y1, $centre_y + $height_l0)}] \
    texel_l1 [expr {max($core_y0, $centre_y - $height_l1)}] [expr {$split / double($dbu)}]] {
  set box_y0 [expr {[$core yMin] + int(ceil(($y0 * $dbu - [$core yMin]) / double($row_h))) * $row_h}]
  set box_y1 [expr {[$core yMin] + int(floor(($y1 * $dbu - [$core yMin]) / double($row_h))) * $row_h}]
  set region [odb::dbRegion_create $block ${lens}_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $box_x0 $box_y0 $box_x1 $box_y1
  set group [odb::dbGroup_create $region ${lens}_group]
  foreach inst [dict get $members $lens] {
    $group addInst $inst
  }
  utl::info FLW 904 [format "%s region %.3f %.3f %.3f %.3f, %d cells, %.0f um2" $lens \
    [expr {$box_x0 / double($dbu)}] [expr {$box_y0 / double($dbu)}] \
    [expr {$box_x1 / double($dbu)}] [expr {$box_y1 / double($dbu)}] \
    [llength [dict get $members $lens]] [dict get $member_area $lens]]
}
