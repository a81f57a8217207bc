# ===========================================================================
# scan_enable_broken.tcl : one scan enable inverted, one tied low
# ===========================================================================
read_db $::env(ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
    if {[llength $flops] == 2} {
        break
    }
}
lassign $flops inverted tied

# inverter between the enable net and the first flop
set enable [[$inverted findITerm SE] getNet]
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] scan_enable_inverted]
set net [odb::dbNet_create $block scan_enable_inverted_net]
[$inverter findITerm A] connect $enable
[$inverter findITerm Y] connect $net
[$inverted findITerm SE] disconnect
[$inverted findITerm SE] connect $net
$inverter setLocation {*}[$inverted getLocation]
$inverter setPlacementStatus PLACED

# tie cell on the second flop
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_enable_tied]
set net [odb::dbNet_create $block scan_enable_tied_net]
[$tie findITerm L] connect $net
[$tied findITerm SE] disconnect
[$tied findITerm SE] connect $net
$tie setLocation {*}[$tied getLocation]
$tie setPlacementStatus PLACED

puts "SE of [$inverted getName] inverted, SE of [$tied getName] tied low"
write_db $::env(OUT)
