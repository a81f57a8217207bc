# ===========================================================================
# pins.tcl : port placement by interface group and bus order
# ===========================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

set macro_w [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($dbu)}]
set macro_h [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# ---------------------------------------------------------------------------
# Port lists in bus order
# ---------------------------------------------------------------------------
proc bus { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set axi_rd [concat \
  [bus axi_rd_araddr 32] [bus axi_rd_arlen 8] [bus axi_rd_arsize 3] [bus axi_rd_arburst 2] \
  axi_rd_arvalid axi_rd_arready \
  [bus axi_rd_rdata 128] [bus axi_rd_rresp 2] axi_rd_rlast axi_rd_rvalid axi_rd_rready]

set axi_wr [concat \
  [bus axi_wr_awaddr 32] [bus axi_wr_awlen 8] [bus axi_wr_awsize 3] [bus axi_wr_awburst 2] \
  axi_wr_awvalid axi_wr_awready \
  [bus axi_wr_wdata 128] [bus axi_wr_wstrb 16] axi_wr_wlast axi_wr_wvalid axi_wr_wready \
  [bus axi_wr_bresp 2] axi_wr_bvalid axi_wr_bready]

set register_port [concat \
  cfg_req cfg_we [bus cfg_addr 8] [bus cfg_wdata 32] cfg_ack [bus cfg_rdata 32] cfg_irq]

set control [concat \
  [bus scan_in 8] cfg_clk cfg_rst_n test_mode core_clk core_rst_n scan_en [bus scan_out 8]]

# ---------------------------------------------------------------------------
# Edge placement
# ---------------------------------------------------------------------------
# Pins alternate between the two layers of their edge, each on its own
# track grid, and are spread evenly over the span in list order.
proc place_edge { ports edge from to layers } {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set count [llength $ports]
  set step  [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    if { [$block findBTerm $port] eq "NULL" } {
      utl::error FLW 911 "port $port not found"
    }
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set grid  [$block findTrackGrid $layer]
    set position [expr {$from + ($index + 0.5) * $step}]
    if { $edge eq "west" || $edge eq "east" } {
      set pitch  [expr {[lindex [$grid getGridPatternY 0] 2] / double($dbu)}]
      set offset [expr {[lindex [$grid getGridPatternY 0] 0] / double($dbu)}]
      set y [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
      set x [expr {$edge eq "west" ? 0.25 : [$die xMax] / double($dbu) - 0.25}]
      place_pin -pin_name $port -layer $layer_name -location [list $x $y] \
        -pin_size [list 0.5 $width] -force_to_die_boundary
    } else {
      set pitch  [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
      set offset [expr {[lindex [$grid getGridPatternX 0] 0] / double($dbu)}]
      set x [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
      place_pin -pin_name $port -layer $layer_name -location [list $x 0.25] \
        -pin_size [list $width 0.5] -force_to_die_boundary
    }
    incr index
  }
}

# ---------------------------------------------------------------------------
# West, east and south edges
# ---------------------------------------------------------------------------
# The write master keeps off the seam macros in the south-east corner and
# off the keep-out above.
set l0_x      [expr {$core_x0 + $::env(STCH_WEST_WIDTH)}]
set channel_x [expr {$l0_x + $macro_w}]
set east_y0   [expr {$core_y0 + $macro_h + 2 * $halo_y}]
set east_y1   [expr {$die_y1 - $::env(STCH_KEEPOUT) - 2 * $halo_y}]

place_edge $axi_rd        west  4.0 [expr {$die_y1 - 4.0}] {M4 M6}
place_edge $axi_wr        east  $east_y0 $east_y1 {M4 M6}
place_edge $register_port south [expr {$core_x0 + 2.0}] [expr {$l0_x - $halo_x}] {M5 M7}
place_edge $control       south [expr {$channel_x + 4.0}] [expr {$channel_x + $::env(STCH_CHANNEL_WIDTH) - 4.0}] {M5 M7}

set unplaced 0
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  utl::error FLW 912 "$unplaced ports have no place on an edge"
}
