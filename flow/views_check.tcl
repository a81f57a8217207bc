# ===========================================================================
# views_check.tcl : read-back of the hand-off netlist, SPEF and models
# ===========================================================================

set top   $::env(STCH_TOP)
set views $::env(STCH_VIEWS)

# ---------------------------------------------------------------------------
# Netlist and parasitics
# ---------------------------------------------------------------------------
suppress_msg 1212
foreach lib $::env(STCH_LIBS) {
  read_liberty $lib
}
read_verilog $views/$top.v
link_design $top
read_spef $views/${top}_slow.spef
report_parasitic_annotation

# ---------------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------------
# Each model must hold every port of the netlist and some arcs.
foreach corner { ss ff } {
  read_liberty $views/${top}_$corner.lib
  set cell [get_lib_cells ${top}_$corner/$top]
  foreach port [get_ports *] {
    if { [$cell find_liberty_port [get_name $port]] eq "NULL" } {
      error "${top}_$corner.lib has no pin [get_name $port]"
    }
  }
  puts [format "views_check: %s.lib holds %d ports and %d arc sets" \
    ${top}_$corner [llength [get_ports *]] [llength [$cell timing_arc_sets]]]
  if { [llength [$cell timing_arc_sets]] == 0 } {
    error "${top}_$corner.lib has no timing arcs"
  }
}
