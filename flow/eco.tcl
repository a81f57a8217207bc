# ===========================================================================
# eco.tcl : hold repair on the routed database
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_4_routed.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Extracted parasitics
# ---------------------------------------------------------------------------
# The kit has one extraction rules file, which serves both corners.
proc stch_extract { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

define_process_corner -ext_model_index 0 X
stch_extract $::env(RESULTS_DIR)/5_4_routed.spef

# ---------------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The routing layers and capacity of global routing apply to the ECO too.
source $::env(PRE_GLOBAL_ROUTE_TCL)

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose

# Only new and resized cells move, so that few routed nets lose their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
       && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The incremental router reports overflow where the new buffers crowd the
# rows (GRT-0116 on run route-02's database), and the detailed router is
# left to resolve it, as the sign-off DRC judges the result.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if { ![dict exists $before $name] || [dict get $before $name] ne $now } {
    incr touched
  }
}
utl::info FLW 951 "$touched cells new, moved or resized by the hold repair"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Every signal net loses its wires and keeps its new guide.  With only the
# touched nets cleared, the detailed router found routed nets whose guides
# the incremental router had moved (DRT "pin not visited") and crashed.
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  odb::dbWire_destroy [$net getWire]
}

# ---------------------------------------------------------------------------
# Detailed routing, fill
# ---------------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ---------------------------------------------------------------------------
# Timing after the ECO
# ---------------------------------------------------------------------------
stch_extract $::env(RESULTS_DIR)/5_route.spef

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
