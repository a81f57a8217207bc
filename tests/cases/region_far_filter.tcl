# ===========================================================================
# region_far_filter.tcl : filter input flop moved to a far core corner
# ===========================================================================
read_db $::env(ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[regexp {^u_bilinear_l0[./]in_p00} [string map {\\ {}} [$inst getName]]]} {
        set moved $inst
        break
    }
}
if {![info exists moved]} {
    error "no lens 0 filter input flop in $::env(ODB)"
}

# corner of the core farthest from the flop
set core [$block getCoreArea]
set box [$moved getBBox]
set x0 [$box xMin]
set y0 [$box yMin]
set x [expr {$x0 - [$core xMin] < [$core xMax] - [$box xMax] ? [$core xMax] - [$box getDX] : [$core xMin]}]
set y [expr {$y0 - [$core yMin] < [$core yMax] - [$box yMax] ? [$core yMax] - [$box getDY] : [$core yMin]}]
$moved setLocation $x $y
puts "moved [$moved getName] from ($x0, $y0) to ($x, $y) dbu"

# The old route of the input net no longer reaches the pin, so it is removed.
# With KEEP_ROUTE set it stays, and the pin is then missing from the wire.
set net [[$moved findITerm D] getNet]
if {[$net getWire] ne "NULL" && ![info exists ::env(KEEP_ROUTE)]} {
    odb::dbWire_destroy [$net getWire]
    puts "removed the route of [$net getName]"
}

write_db $::env(OUT)
