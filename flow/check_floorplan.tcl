# ===========================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ===========================================================================

set failures {}
proc fail { message } {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc um { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

read_db $::env(STCH_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set core_area   [expr {$core_width * $core_height}]
set aspect      [expr {$core_width / $core_height}]
puts [format "die   %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
puts [format "core  %.3f x %.3f um, %.0f um2, width over height %.3f" \
  $core_width $core_height $core_area $aspect]
if { $aspect < 1.0 - 1e-3 || $aspect > 1.2 + 1e-3 } {
  fail [format "aspect ratio %.3f outside 1.0 to 1.2" $aspect]
}

proc cell_area { block } {
  set dbu [$block getDbUnitsPerMicron]
  set logic 0.0
  set macro 0.0
  set other 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if { [$master getType] eq "BLOCK" } {
      set macro [expr {$macro + $area}]
    } elseif { [$master getType] eq "CORE" } {
      set logic [expr {$logic + $area}]
    } else {
      set other [expr {$other + $area}]
    }
  }
  return [list $logic $macro $other]
}

# Starting utilization counts the synthesized cells, placed utilization
# every cell, tap and macro.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(STCH_SYNTH_ODB)
lassign [cell_area [[$synth_db getChip] getBlock]] synth_logic synth_macro
lassign [cell_area $block] placed_logic placed_macro placed_other
set starting [expr {($synth_logic + $synth_macro) / $core_area}]
set placed   [expr {($placed_logic + $placed_macro + $placed_other) / $core_area}]
puts [format "cells synthesized %.0f um2, placed %.0f um2, taps %.0f um2, macros %.0f um2" \
  $synth_logic $placed_logic $placed_other $placed_macro]
puts [format "utilization starting %.1f %%, placed %.1f %%" [expr {100 * $starting}] [expr {100 * $placed}]]
if { abs($starting - 0.53) > 0.02 } {
  fail [format "starting utilization %.1f %% is not 53 %%" [expr {100 * $starting}]]
}

# ---------------------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------------------
set keepout 22.0
set box_x0 [expr {[$die xMax] - round($keepout * $dbu)}]
set box_y0 [expr {[$die yMax] - round($keepout * $dbu)}]
set box_x1 [$die xMax]
set box_y1 [$die yMax]

proc in_keepout { x0 y0 x1 y1 } {
  global box_x0 box_y0 box_x1 box_y1
  return [expr {$x0 < $box_x1 && $x1 > $box_x0 && $y0 < $box_y1 && $y1 > $box_y0}]
}

set cells_inside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
    incr cells_inside
    if { $cells_inside <= 5 } {
      fail "cell [$inst getName] in the keep-out"
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
    fail "row [$row getName] enters the keep-out"
  }
}

set hard_blockage 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [$box xMin] <= $box_x0 && [$box yMin] <= $box_y0
       && [$box xMax] >= $box_x1 && [$box yMax] >= $box_y1 } {
    set hard_blockage 1
  }
}
if { !$hard_blockage } {
  fail "no placement blockage covers the keep-out"
}

set low_layers { M1 M2 M3 M4 M5 }
foreach layer_name $low_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] eq $layer_name && [$box xMin] <= $box_x0
         && [$box yMin] <= $box_y0 && [$box xMax] >= $box_x1 && [$box yMax] >= $box_y1 } {
      set covered 1
    }
  }
  if { !$covered } {
    fail "no routing blockage on $layer_name over the keep-out"
  }
}

# Supply and signal shapes on M1 to M5, vias included through their layers
proc low_layer { layer } {
  global low_layers
  return [expr {$layer ne "NULL" && [$layer getName] in $low_layers}]
}

set shapes_inside 0
set wire_paths      [odb::dbWirePathItr]
set wire_path       [odb::dbWirePath]
set wire_path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layers {}
      if { [$sbox isVia] } {
        if { [$sbox getTechVia] ne "NULL" } {
          set via [$sbox getTechVia]
          lappend layers [$via getBottomLayer] [$via getTopLayer]
        } else {
          set via [$sbox getBlockVia]
          lappend layers [$via getBottomLayer] [$via getTopLayer]
        }
      } else {
        lappend layers [$sbox getTechLayer]
      }
      foreach layer $layers {
        if { [low_layer $layer] && [in_keepout [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] } {
          incr shapes_inside
        }
      }
    }
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    $wire_paths begin $wire
    while { [$wire_paths getNextPath $wire_path] } {
      while { [$wire_paths getNextShape $wire_path_shape] } {
        set shape [$wire_path_shape cget -shape]
        if { ![$shape isVia] && [low_layer [$shape getTechLayer]]
             && [in_keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] } {
          incr shapes_inside
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [low_layer [$box getTechLayer]]
           && [in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
        incr shapes_inside
      }
    }
  }
}
if { $shapes_inside > 0 } {
  fail "$shapes_inside M1 to M5 shapes in the keep-out"
}
puts "keep-out $keepout x $keepout um: $cells_inside cells, $shapes_inside M1 to M5 shapes"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Each group sits on its edge and layers, and every bus runs in bit order.
proc pin_side { bterm } {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if { [$box xMin] == [$die xMin] } { return west }
  if { [$box xMax] == [$die xMax] } { return east }
  if { [$box yMin] == [$die yMin] } { return south }
  if { [$box yMax] == [$die yMax] } { return north }
  return inside
}

set groups {
  {^axi_rd_}                                      west  {M4 M6}
  {^axi_wr_}                                      east  {M4 M6}
  {^cfg_(req|we|addr|wdata|ack|rdata|irq)}        south {M5 M7}
  {^(core_clk|cfg_clk|core_rst_n|cfg_rst_n|test_mode|scan_en|scan_in|scan_out)} south {M5 M7}
}
set pins_checked 0
set bus_position {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in { POWER GROUND } } {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] ne "M9" } {
          fail "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    fail "port $name is not placed"
    continue
  }
  set side  [pin_side $bterm]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set matched 0
  foreach { pattern want_side want_layers } $groups {
    if { [regexp $pattern $name] } {
      set matched 1
      if { $side ne $want_side } {
        fail "port $name on the $side edge, $want_side expected"
      }
      if { $layer ni $want_layers } {
        fail "port $name on $layer, $want_layers expected"
      }
    }
  }
  if { !$matched } {
    fail "port $name belongs to no group"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if { $side eq "east" && [$box yMax] > $box_y0 } {
    fail "port $name beside the keep-out"
  }
  if { [regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit] } {
    set position [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
    dict lappend bus_position $bus [list $bit $position]
  }
  incr pins_checked
}
dict for { bus bits } $bus_position {
  set last -1
  foreach entry [lsort -integer -index 0 $bits] {
    if { [lindex $entry 1] <= $last } {
      fail "bus $bus out of bit order at bit [lindex $entry 0]"
      break
    }
    set last [lindex $entry 1]
  }
}
puts "pins: $pins_checked signal ports on their edges, [dict size $bus_position] buses in order"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
proc find_macro { master path } {
  set pattern "^[string map {/ {[/.]}} $path]\$"
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]] } {
      return $inst
    }
  }
  return ""
}

set plan {
  cache_l0_a fakeram_256x128 u_cache_l0/u_sram_a/u_macro   MY   column
  cache_l0_b fakeram_256x128 u_cache_l0/u_sram_b/u_macro   R180 column
  cache_l1_a fakeram_256x128 u_cache_l1/u_sram_a/u_macro   R0   column
  cache_l1_b fakeram_256x128 u_cache_l1/u_sram_b/u_macro   MX   column
  cost_0     fakeram_256x128 u_seam_solve/u_cost_0/u_macro R180 south
  cost_1     fakeram_256x128 u_seam_solve/u_cost_1/u_macro MX   south
  seam_bp    fakeram_256x64  u_seam_solve/u_seam_bp/u_macro R180 any
}
set macro_of {}
puts [format "%-11s %-32s %-5s %9s %9s" macro instance orient x_um y_um]
foreach { label master path orient flush } $plan {
  set inst [find_macro $master $path]
  if { $inst eq "" } {
    fail "macro $label ($path) not found"
    continue
  }
  dict set macro_of $label $inst
  set box [$inst getBBox]
  puts [format "%-11s %-32s %-5s %9.3f %9.3f" $label [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]]]
  if { [$inst getOrient] ne $orient } {
    fail "macro $label is [$inst getOrient], $orient expected"
  }
  if { $flush eq "north" && [$box yMax] != [$core yMax] } {
    fail "macro $label is not flush with the north core edge"
  }
  if { $flush eq "south" && [$box yMin] != [$core yMin] } {
    fail "macro $label is not flush with the south core edge"
  }
  foreach { gap side } [list \
      [expr {[$box xMin] - [$core xMin]}] west [expr {[$core xMax] - [$box xMax]}] east \
      [expr {[$box yMin] - [$core yMin]}] south [expr {[$core yMax] - [$box yMax]}] north] {
    if { $gap > 0 && $gap < 14 * $dbu } {
      fail [format "macro %s leaves a %.2f um channel to the %s core edge" $label [um $gap] $side]
    }
  }
}

if { [dict size $macro_of] == 7 } {
  set l0_a [[dict get $macro_of cache_l0_a] getBBox]
  set l0_b [[dict get $macro_of cache_l0_b] getBBox]
  set l1_a [[dict get $macro_of cache_l1_a] getBBox]
  set l1_b [[dict get $macro_of cache_l1_b] getBBox]
  set c0   [[dict get $macro_of cost_0] getBBox]
  set c1   [[dict get $macro_of cost_1] getBBox]
  set bp   [[dict get $macro_of seam_bp] getBBox]
  if { [$l0_a xMin] != [$l0_b xMin] || [$l1_a xMin] != [$l1_b xMin] } {
    fail "cache macros do not stand in two columns"
  }

  # A stands on B.  The column spans a core of its own height, or is
  # centred in a taller one, within a row, since it is placed on the rows.
  foreach { a b } [list $l0_a $l0_b $l1_a $l1_b] {
    set gap    [expr {[$a yMin] - [$b yMax]}]
    set north  [expr {[$core yMax] - [$a yMax]}]
    set south  [expr {[$b yMin] - [$core yMin]}]
    if { $gap < 0 || $gap >= 14 * $dbu } {
      fail [format "cache A and B macros %.2f um apart" [um $gap]]
    }
    if { abs($north - $south) > 0.27 * $dbu } {
      fail [format "cache column not centred, %.2f um north and %.2f um south" [um $north] [um $south]]
    }
  }
  if { [$l0_a xMax] >= [$l1_a xMin] } {
    fail "lens 0 column is not west of lens 1 column"
  }
  if { [$c0 xMin] < [$l1_a xMax] || [$c1 xMin] <= [$c0 xMax] } {
    fail "seam macros are not east of the caches, cost_0 west of cost_1"
  }
  if { !(([$bp xMin] == [$c0 xMin] && [$bp yMin] >= [$c0 yMax])
         || ([$bp xMax] == [$c1 xMax] && [$bp yMin] >= [$c1 yMax])) } {
    fail "seam_bp does not stand above cost_0 or cost_1"
  }
  puts [format "channel %.2f um wide" [um [expr {[$l1_a xMin] - [$l0_a xMax]}]]]
}

# Cells keep the 2 um halo around every macro
set halo [expr {round(2.0 * $dbu)}]
set halo_violations 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  set box [$inst getBBox]
  dict for { label macro } $macro_of {
    set m [$macro getBBox]
    if { [$box xMin] < [$m xMax] + $halo && [$box xMax] > [$m xMin] - $halo
         && [$box yMin] < [$m yMax] + $halo && [$box yMax] > [$m yMin] - $halo } {
      incr halo_violations
    }
  }
}
if { $halo_violations > 0 } {
  fail "$halo_violations cells inside a macro halo"
}

# ---------------------------------------------------------------------------
# Texel regions
# ---------------------------------------------------------------------------
# One region a lens, lens 0 above lens 1, both inside the channel and
# together centred on the caches' read-data pins.  Cells given to a lens
# after the floorplan (repair buffers) are counted, not judged.  The clock
# tree step puts a tree buffer whose loads all lie in one group into that
# group, so such a buffer is counted apart rather than as another unit's.
proc tree_buffer_of { inst group } {
  if { ![string match clkbuf_* [$inst getName]] } {
    return 0
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isInputSignal] } {
        if { [[$load getInst] getGroup] ne $group } {
          return 0
        }
        incr loads
      }
    }
  }
  expr { $loads > 0 }
}

source [file join [file dirname [info script]] cell_units.tcl]
set texel_unit [cell_units $block $texel_patterns]
set region_box {}
foreach lens { texel_l0 texel_l1 } {
  set region [$block findRegion ${lens}_region]
  if { $region eq "NULL" } {
    fail "region ${lens}_region missing"
    continue
  }
  set rbox [lindex [$region getBoundaries] 0]
  dict set region_box $lens $rbox
  set outside 0
  set members 0
  set grouped {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict set grouped $inst 1
      incr members
      set box [$inst getBBox]
      if { [$box xMin] < [$rbox xMin] || [$box xMax] > [$rbox xMax]
           || [$box yMin] < [$rbox yMin] || [$box yMax] > [$rbox yMax] } {
        incr outside
      }
    }
  }
  set added 0
  set stray 0
  set tree 0
  dict for { inst unit } $texel_unit {
    if { $unit eq $lens && ![dict exists $grouped $inst] } {
      incr added
    }
  }
  foreach inst [dict keys $grouped] {
    if { [dict get $texel_unit $inst] eq $lens } {
      continue
    }
    if { [tree_buffer_of $inst [$inst getGroup]] } {
      incr tree
    } else {
      incr stray
    }
  }
  puts [format "%s region %.2f %.2f %.2f %.2f um, %d cells, %d outside, %d added later, %d clock tree buffers, %d of other units" \
    $lens [um [$rbox xMin]] [um [$rbox yMin]] [um [$rbox xMax]] [um [$rbox yMax]] \
    $members $outside $added $tree $stray]
  if { $members == 0 } {
    fail "$lens region holds no cells"
  }
  if { $outside > 0 } {
    fail "$outside cells of $lens outside its region"
  }
  if { $stray > 0 } {
    fail "$stray cells of other units in the $lens region"
  }
}

if { [dict size $region_box] == 2 && [dict size $macro_of] == 7 } {
  set upper [dict get $region_box texel_l0]
  set lower [dict get $region_box texel_l1]
  if { [$upper yMin] < [$lower yMax] } {
    fail "lens 0 region is not above lens 1 region"
  }
  foreach rbox [list $upper $lower] {
    if { [$rbox xMin] < [$l0_a xMax] || [$rbox xMax] > [$l1_a xMin] } {
      fail "texel region is not inside the channel"
    }
  }
  set pin_y0 1e12
  set pin_y1 -1e12
  foreach label { cache_l0_a cache_l0_b cache_l1_a cache_l1_b } {
    foreach iterm [[dict get $macro_of $label] getITerms] {
      if { [string match "rd_out*" [[$iterm getMTerm] getName]] } {
        set pin_y0 [expr {min($pin_y0, [[$iterm getBBox] yMin])}]
        set pin_y1 [expr {max($pin_y1, [[$iterm getBBox] yMax])}]
      }
    }
  }
  set offset [expr {abs(($pin_y0 + $pin_y1) / 2.0 - ([$lower yMin] + [$upper yMax]) / 2.0)}]
  puts [format "read-data pins %.2f to %.2f um, texel regions' centre off by %.2f um" \
    [um $pin_y0] [um $pin_y1] [um $offset]]
  if { $offset > 2.0 * $dbu } {
    fail "texel regions are not centred on the read-data pins"
  }
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match "SDFH*" $master_name] } {
    incr scan_flops
  } elseif { [regexp {^(DFFHQN|DFFHQ|DFFLQ)} $master_name] } {
    incr plain_flops
    if { $plain_flops <= 5 } {
      fail "flop [$inst getName] ($master_name) has no scan"
    }
  }
}
puts "scan flops $scan_flops, plain flops $plain_flops"

# A stitched chain runs from scan_in[n] through SI and QN to scan_out[n].
# The next chain element after a net: the scan input of a flop or the data
# input of a lockup latch, reached directly or through buffers that hold
# repair put on the shift path.  Buffers of the functional fanout lead to no
# such pin and are passed over.
proc next_flop { net { depth 0 } } {
  if { $depth > 16 || $net eq "NULL" } {
    return ""
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match "SDFH*" $master_name] && $pin eq "SI" } {
      return [list $inst QN]
    }
    if { [string match "DLL*" $master_name] && $pin eq "D" } {
      return [list $inst Q]
    }
    if { [regexp {^(BUF|HB)} $master_name] && $pin eq "A" } {
      lappend buffers $inst
    }
  }
  foreach buffer $buffers {
    set next [next_flop [[$buffer findITerm Y] getNet] [expr {$depth + 1}]]
    if { $next ne "" } {
      return $next
    }
  }
  return ""
}

proc reaches_port { net port { depth 0 } } {
  if { $depth > 16 || $net eq "NULL" } {
    return 0
  }
  if { [lsearch -exact [$net getBTerms] $port] >= 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} $master_name]
         && [reaches_port [[[$iterm getInst] findITerm Y] getNet] $port [expr {$depth + 1}]] } {
      return 1
    }
  }
  return 0
}

set stitched 0
set chain_lengths {}
set seen {}
for { set chain 0 } { $chain < 8 } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
    fail "scan ports of chain $chain missing"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last_flop ""
  set reached 0
  for { set step 0 } { $step < 200000 } { incr step } {
    if { [reaches_port $net $scan_out] } {
      set reached 1
      break
    }
    set next [next_flop $net]
    if { $next eq "" } {
      break
    }
    lassign $next inst pin
    if { [string match "SDFH*" [[$inst getMaster] getName]] } {
      if { [dict exists $seen $inst] } {
        fail "flop [$inst getName] is in two chains"
        break
      }
      dict set seen $inst 1
      incr length
      set last_flop $inst
    }
    set net [[$inst findITerm $pin] getNet]
    if { $net eq "NULL" } {
      break
    }
  }
  if { $reached && $length > 0 } {
    incr stitched
    lappend chain_lengths $length
  } elseif { $length > 0 } {
    fail "chain $chain stops after $length flops"
  }
}
if { $stitched == 0 } {
  puts "scan chains: not stitched"
} else {
  puts "scan chains: $stitched stitched, lengths $chain_lengths"
  if { $stitched != 8 } {
    fail "$stitched chains stitched, 8 expected"
  }
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  if { $longest - $shortest > 1 + $longest / 100 } {
    fail "chains unbalanced, $shortest to $longest flops"
  }
  if { [dict size $seen] != $scan_flops } {
    fail "[expr {$scan_flops - [dict size $seen]}] scan flops on no chain"
  }
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
if { $::env(STCH_MAX_ROUTING_LAYER) ne "M7" } {
  fail "signal routing set up to $::env(STCH_MAX_ROUTING_LAYER), M7 expected"
}
if { $::env(STCH_MIN_ROUTING_LAYER) ni { M1 M2 } } {
  fail "signal routing set from $::env(STCH_MIN_ROUTING_LAYER)"
}
set high_wires 0
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } || [$net getWire] eq "NULL" } {
    continue
  }
  $wire_paths begin [$net getWire]
  while { [$wire_paths getNextPath $wire_path] } {
    while { [$wire_paths getNextShape $wire_path_shape] } {
      set shape [$wire_path_shape cget -shape]
      if { [$shape isVia] } {
        continue
      }
      set layer [$shape getTechLayer]
      if { $layer ne "NULL" && [$layer getName] in { M8 M9 } } {
        incr high_wires
      }
    }
  }
}
if { $high_wires > 0 } {
  fail "$high_wires signal wire shapes on M8 or M9"
}
puts "routing layers $::env(STCH_MIN_ROUTING_LAYER) to $::env(STCH_MAX_ROUTING_LAYER), supply pins on M9"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if { [llength $failures] == 0 } {
  puts "check_floorplan: pass"
} else {
  puts "check_floorplan: fail ([llength $failures] findings)"
}
