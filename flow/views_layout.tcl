# ===========================================================================
# views_layout.tcl : abstract, netlist and parasitics of the final layout
# ===========================================================================

read_db $::env(STCH_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set top   [$block getName]
set views $::env(STCH_VIEWS)
set dbu   [$block getDbUnitsPerMicron]

proc microns { value } {
  set text [string trimright [format %.6f [expr {double($value) / $::dbu}]] 0]
  return [string trimright $text .]
}

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------
# The power grid makes its M9 straps the VDD and VSS pins.
set supply_layers {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni { POWER GROUND } } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
set supply_layers [dict keys $supply_layers]
if { [llength $supply_layers] != 1 } {
  error "supply pins on layers {$supply_layers}, expected one layer of straps"
}
puts "views_layout: supply pins on $supply_layers"

# A pin layer above the highest routing layer holds nothing but the pins.
set pin_level [[$tech findLayer $supply_layers] getRoutingLevel]
set pins_alone [expr {[$block getMaxRoutingLayer] > 0 && $pin_level > [$block getMaxRoutingLayer]}]

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
# Every occupied layer is written as one obstruction over the die, and that
# part of the file is then rewritten.  Implant layers are left out, because
# the footprint covers the cells.  A supply pin layer that holds nothing else
# gets no obstruction.  A routing blockage of the block (the keep-out on M1
# to M5) is cut out of its layer, because the chip uses that area.
write_abstract_lef -bloat_occupied_layers $views/$top.lef

set die [$block getDieArea]

set holes {}
foreach obstruction [$block getObstructions] {
  if { [$obstruction getInstance] ne "NULL" } {
    continue
  }
  set box [$obstruction getBBox]
  dict lappend holes [[$box getTechLayer] getName] [list \
    [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
    [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]]
}

# The die without the holes, as rectangles in x slabs
proc outside { holes } {
  set xs [list [$::die xMin] [$::die xMax]]
  foreach hole $holes {
    lappend xs [lindex $hole 0] [lindex $hole 2]
  }
  set xs [lsort -integer -unique $xs]

  set rects {}
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set y [$::die yMin]
    foreach hole [lsort -integer -index 1 $holes] {
      lassign $hole hx0 hy0 hx1 hy1
      if { $hx0 > $x0 || $hx1 < $x1 } {
        continue
      }
      if { $hy0 > $y } {
        lappend rects [list $x0 $y $x1 $hy0]
      }
      set y [expr {max($y, $hy1)}]
    }
    if { $y < [$::die yMax] } {
      lappend rects [list $x0 $y $x1 [$::die yMax]]
    }
  }
  return $rects
}

set file [open $views/$top.lef]
set lef [read $file]
close $file

if { ![regexp {\n  OBS\n(.*?)\n  END\n} $lef -> written] } {
  error "$top.lef has no obstructions"
}

set obstructions "\n  OBS\n"
foreach { - name } [regexp -all -inline {LAYER (\S+) ;} $written] {
  set layer [$tech findLayer $name]
  if { [$layer getType] ne "ROUTING" || ($pins_alone && $name in $supply_layers) } {
    continue
  }
  set rects [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  if { [dict exists $holes $name] } {
    set rects [outside [dict get $holes $name]]
  }
  append obstructions "    LAYER $name ;\n"
  foreach rect $rects {
    append obstructions "     RECT  [join [lmap value $rect { microns $value }]] ;\n"
  }
}
append obstructions "  END\n"

regsub {\n  OBS\n.*?\n  END\n} $lef $obstructions lef
set file [open $views/$top.lef w]
puts -nonewline $file $lef
close $file
puts -nonewline "views_layout: obstructions$obstructions"

read_lef $views/$top.lef
set master [[ord::get_db] findMaster $top]
if { $master eq "NULL" || [llength [$master getMTerms]] != [llength [$block getBTerms]] } {
  error "$top.lef does not read back with a pin for every port"
}

# ---------------------------------------------------------------------------
# Ports and blockages for the abstract check
# ---------------------------------------------------------------------------
set file [open $::env(STCH_PORTS) w]
puts $file "units $dbu"
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
  if { [$blockage getInstance] eq "NULL" && ![$blockage isSoft] } {
    set box [$blockage getBBox]
    puts $file "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach obstruction [$block getObstructions] {
  if { [$obstruction getInstance] eq "NULL" } {
    set box [$obstruction getBBox]
    puts $file "obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $file [join [list port [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
}
close $file

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
# Cells without signal pins (taps, fillers, decaps) are left out.  Supply
# pins are left out too, because the kit's cell models have none, and the
# chip connects the supplies through the abstract's pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni { POWER GROUND } } {
        set signal 1
      }
    }
    if { !$signal } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$top.v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The kit's rules hold no via resistance, and OpenRCX takes none from the
# cut layers, so the parasitics carry none.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(STCH_SPEF)
