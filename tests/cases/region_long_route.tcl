# ===========================================================================
# region_long_route.tcl : filter input flop moved, its route stretched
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
set d_pin [$moved findITerm D]
set net [$d_pin getNet]
if {[$net getWire] eq "NULL"} {
    error "net [$net getName] has no route in $::env(ODB)"
}

# wire point on the D pin
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
$paths begin [$net getWire]
while {![info exists landing] && [$paths getNextPath $path]} {
    set points [list [$path cget -layer] [[$path cget -point] x] [[$path cget -point] y]]
    while {[$paths getNextShape $shape]} {
        lappend points [$shape cget -layer] [[$shape cget -point] x] [[$shape cget -point] y]
    }
    foreach {layer x y} $points {
        foreach geometry [$d_pin getGeometries] {
            lassign $geometry pin_layer box
            if {![info exists landing] && $pin_layer eq $layer && $x >= [$box xMin]
                    && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set landing [list $layer $x $y]
            }
        }
    }
}
if {![info exists landing]} {
    error "the route of [$net getName] does not reach [$moved getName]/D"
}

# far end of the row, on the site grid
set core [$block getCoreArea]
set box [$moved getBBox]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
if {[$box xMin] - [$core xMin] > [$core xMax] - [$box xMax]} {
    set shift [expr {[$core xMin] - [$box xMin]}]
} else {
    set shift [expr {[$core xMax] - [$box xMax]}]
}
set shift [expr {int(double($shift) / $site_width) * $site_width}]
lassign [$moved getLocation] x0 y0
$moved setLocation [expr {$x0 + $shift}] $y0
puts "moved [$moved getName] by $shift dbu along its row"

# The route is kept and continued on the pin's layer to the moved pin, so
# the read route is longer by the shift and still reaches the D pin.
lassign $landing layer x y
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + $shift}] $y
$encoder end
puts "extended the route of [$net getName] on [$layer getName] from ($x, $y) by $shift dbu"

write_db $::env(OUT)
