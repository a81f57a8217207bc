# ===========================================================================
# keepout_intrude.tcl : cell and M3 wire placed in the keep-out
# ===========================================================================
read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# centre of the keep-out at the core corner
set core [$block getCoreArea]
set size [expr {round(22.0 * $dbu)}]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set x [expr {[$core xMax] - $size / 2}]
set y [expr {[$core yMin] + (([$core yMax] - $size / 2 - [$core yMin]) / $row_h) * $row_h}]

# buffer on a row of the box
set master [$db findMaster BUFx2_ASAP7_75t_R]
if {$master eq "NULL"} {
    error "no BUFx2_ASAP7_75t_R in $::env(ODB)"
}
set inst [odb::dbInst_create $block $master keepout_intruder]
$inst setLocation $x $y
$inst setPlacementStatus PLACED
puts "placed [$inst getName] at ($x, $y) dbu"

# M3 wire with a via to M4 and a patch on its end
foreach via [$tech getVias] {
    if {[[$via getBottomLayer] getName] eq "M3" && [[$via getTopLayer] getName] eq "M4"} {
        set via34 $via
        break
    }
}
set net [odb::dbNet_create $block keepout_intruder_net]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x [expr {$y - 2000}]
$encoder addPoint $x [expr {$y + 2000}]
$encoder addTechVia $via34
$encoder addPoint [expr {$x + 1000}] [expr {$y + 2000}]
$encoder addRect -50 -50 50 50
$encoder end
puts "drew an M3 and M4 wire on [$net getName] with [$via34 getName] through ($x, $y) dbu"

write_db $::env(OUT)
