# ===========================================================================
# port_buffers.tcl : a buffer behind every input port
# ===========================================================================

# The stock port buffering runs before the scan chains are stitched and
# skips inputs under case analysis, which leaves the first flop of each
# chain (SI) and the test mode inverter on the bare port.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL"
       || [$net getSigType] in { POWER GROUND CLOCK }
       || [$bterm getName] in $clock_ports } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1
       && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name port_buffer_$added
  incr added
}
utl::info FLW 960 "$added input ports given a buffer"
if { $added > 0 } {
  detailed_placement
  global_connect
}
