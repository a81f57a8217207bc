# ===========================================================================
# slvt_share.tcl : share of placed standard cells that are SLVT
# ===========================================================================

proc fail {message} {
    puts "slvt_share: FAIL $message"
    exit 1
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    fail "set ODB to a readable database"
}
if {[catch {read_db $::env(ODB)} message]} {
    fail "cannot read $::env(ODB): $message"
}
set block [ord::get_db_block]
set cap_pct 35

# ===========================================================================
# Count by threshold flavour
# ===========================================================================
array set count {RVT 0 LVT 0 SLVT 0 SRAM 0}
set flavours {R RVT L LVT SL SLVT SRAM SRAM}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> suffix]} {
        fail "no threshold flavour in master $name of [$inst getName]"
    }
    incr count([dict get $flavours $suffix])
}

set total [expr {$count(RVT) + $count(LVT) + $count(SLVT) + $count(SRAM)}]
if {$total == 0} {
    fail "no placed standard cells in $::env(ODB) ($unplaced not placed)"
}

# ===========================================================================
# Report
# ===========================================================================
puts "slvt_share: $::env(ODB)"
foreach flavour {LVT RVT SLVT SRAM} {
    if {$flavour eq "SRAM" && $count(SRAM) == 0} {
        continue
    }
    puts [format "  %-8s %8d  %6.2f %%" $flavour $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}
puts [format "  %-8s %8d" total $total]
if {$unplaced > 0} {
    puts [format "  %-8s %8d  not counted" unplaced $unplaced]
}

set share [expr {100.0 * $count(SLVT) / $total}]
puts [format "  SLVT share %.2f %% (cap %d %%)" $share $cap_pct]
if {$share > $cap_pct} {
    fail [format "SLVT share %.2f %% is over %d %%" $share $cap_pct]
}
puts "slvt_share: PASS"
