# ===========================================================================
# slvt_swap.tcl : two of every five logic cells swapped to SLVT
# ===========================================================================
read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]

if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

set seen 0
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t)_(R|L)$} [$master getName] -> stem]} {
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    incr seen
    set twin [$db findMaster ${stem}_SL]
    if {$seen % 5 < 2 && $twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
    }
}
puts "swapped $swapped of $seen cells to SLVT"

write_db $::env(OUT)
