# ===========================================================================
# floorplan_stray_cell.tcl : another unit's cells in a texel region
# ===========================================================================
read_db $::env(ODB)
set block [ord::get_db_block]
set group [$block findGroup texel_l0_group]
if { $group eq "NULL" } {
    error "no texel_l0_group in $::env(ODB)"
}

# one seam unit flop and one clock buffer whose loads lie outside the group
set flop ""
set buffer ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if { $flop eq "" && [string match u_seam_solve.* $name] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
        set flop $inst
    }
    if { $buffer eq "" && [string match clkbuf_* $name] && [$inst getGroup] eq "NULL" } {
        set buffer $inst
    }
}
foreach inst [list $flop $buffer] {
    if { $inst eq "" } {
        error "no cell to move into the group in $::env(ODB)"
    }
    $group addInst $inst
    puts "added [$inst getName] to texel_l0_group"
}
write_db $::env(OUT)
