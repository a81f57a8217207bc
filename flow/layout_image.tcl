# ===========================================================================
# layout_image.tcl : placement picture of the block
# ===========================================================================

read_db $::env(STCH_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Cells, macros, blockages and the texel region, without the supply mesh
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true

# The tree picture shows the routed clock nets over the macros alone.
if { [info exists ::env(STCH_CLOCK_IMAGE)] && $::env(STCH_CLOCK_IMAGE) } {
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
}

# Cells narrower than a pixel are not drawn, so the picture is taken at
# 0.1 um a pixel and scaled down afterwards.
save_image -area [list 0 0 [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
  -resolution 0.1 $::env(STCH_IMAGE)
exit
