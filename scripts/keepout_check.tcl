# ===========================================================================
# keepout_check.tcl : north-east keep-out free of cells and M1 to M5
# ===========================================================================

proc fail {reason} {
    puts "keepout_check: FAIL ($reason)"
    exit 1
}

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# A shape that only touches the edge of the box is allowed, because taps,
# endcaps and rails are cut to abut it.  Overlap of positive area is not.
proc inside {x0 y0 x1 y1} {
    expr {$x0 < $::box_x1 && $x1 > $::box_x0 && $y0 < $::box_y1 && $y1 > $::box_y0}
}

proc record {class name x0 y0 x1 y1} {
    incr ::count($class)
    if {$::count($class) <= $::shown} {
        lappend ::offenders [format "    %-14s %s (%s, %s) to (%s, %s)" $class $name \
            [um $x0] [um $y0] [um $x1] [um $y1]]
    }
}

# A via counts once, by its first cut or enclosure on a low layer that
# enters the box.
proc check_via {class name via x y} {
    foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {![info exists ::low($layer)]} {
            continue
        }
        set x0 [expr {$x + [$box xMin]}]
        set y0 [expr {$y + [$box yMin]}]
        set x1 [expr {$x + [$box xMax]}]
        set y1 [expr {$y + [$box yMax]}]
        if {[inside $x0 $y0 $x1 $y1]} {
            record $class "$name [$via getName] on $layer" $x0 $y0 $x1 $y1
            return
        }
    }
}

# The decoder gives the point and layer of a patch rectangle but not its
# offsets, which are read from the wire's entries: opcode 14 holds the
# first offset and three operand entries follow it.
proc check_patches {net wire patches} {
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 31) != 14} {
            continue
        }
        set patches [lassign $patches patch]
        lassign $patch layer x y
        set x0 [expr {$x + [$wire getData $index]}]
        set y0 [expr {$y + [$wire getData [expr {$index + 1}]]}]
        set x1 [expr {$x + [$wire getData [expr {$index + 2}]]}]
        set y1 [expr {$y + [$wire getData [expr {$index + 3}]]}]
        if {[info exists ::low($layer)] && [inside $x0 $y0 $x1 $y1]} {
            record "signal wires" "[$net getName] $layer patch" $x0 $y0 $x1 $y1
        }
        incr index 3
    }
    if {$patches ne {}} {
        fail "cannot decode the patches of net [$net getName]"
    }
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    fail "set ODB to a readable database"
}
if {[catch {read_db $::env(ODB)} message]} {
    fail "cannot read $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no block in $::env(ODB)"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set shown 5

# ===========================================================================
# Keep-out box
# ===========================================================================
set size_um [expr {[info exists ::env(STCH_KEEPOUT)] ? $::env(STCH_KEEPOUT) : 22.0}]
# The box is reserved at the macro's own corner, which is the die's.
set corner [expr {[info exists ::env(KEEPOUT_CORNER)] ? $::env(KEEPOUT_CORNER) : "die"}]
set size [expr {round($size_um * $dbu)}]
switch -- $corner {
    core    { set outline [$block getCoreArea] }
    die     { set outline [$block getDieArea] }
    default { fail "KEEPOUT_CORNER must be core or die, not $corner" }
}
if {[$outline dx] < $size || [$outline dy] < $size} {
    fail "no $corner area of at least $size_um x $size_um um in $::env(ODB)"
}
set box_x1 [$outline xMax]
set box_y1 [$outline yMax]
set box_x0 [expr {$box_x1 - $size}]
set box_y0 [expr {$box_y1 - $size}]

# M1 to M5 and the cuts between them.  The V5 cut is above M5, so a V5 via
# counts through its M5 enclosure only.
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= 1 && $level <= 5} {
        set low([$layer getName]) 1
    }
}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "CUT"} {
        continue
    }
    set below [$layer getLowerLayer]
    set above [$layer getUpperLayer]
    if {$below ne "NULL" && $above ne "NULL" && [info exists low([$below getName])]
        && [info exists low([$above getName])]} {
        set low([$layer getName]) 1
    }
}
if {[array size low] != 9} {
    fail "expected M1 to M5 and four cut layers, found [lsort [array names low]]"
}

set classes {
    "standard cells" taps endcaps fillers macros "other cells"
    "signal wires" "signal vias" "special wires" "special vias" "pin shapes" "metal fill"
}
foreach class $classes {
    set count($class) 0
}
set offenders {}

# ===========================================================================
# Instances
# ===========================================================================
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    if {![inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        continue
    }
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK" || [string match BLOCK_* $type]} {
        set class macros
    } elseif {[string match ENDCAP* $type] || [string match PHY_EDGE_* [$inst getName]]} {
        set class endcaps
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        set class taps
    } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        set class fillers
    } elseif {[string match CORE* $type]} {
        set class "standard cells"
    } else {
        set class "other cells"
    }
    record $class "[$inst getName] [$master getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ===========================================================================
# Signal wires
# ===========================================================================
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
set routed 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![inside [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                continue
            }
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                check_via "signal vias" [$net getName] $via $x $y
            } elseif {[info exists low([[$shape getTechLayer] getName])]} {
                record "signal wires" "[$net getName] [[$shape getTechLayer] getName]" \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }

    # patch rectangles, which the path iterator skips
    set patches {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_RECT} {
            lappend patches [list [[$decoder getLayer] getName] {*}[$decoder getPoint]]
        }
    }
    if {$patches ne {}} {
        check_patches $net $wire $patches
    }
}

# ===========================================================================
# Special wires
# ===========================================================================
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![inside [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
                continue
            }
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                lassign [$sbox getViaXY] x y
                check_via "special vias" [$net getName] $via $x $y
            } elseif {[info exists low([[$sbox getTechLayer] getName])]} {
                record "special wires" "[$net getName] [[$sbox getTechLayer] getName]" \
                    [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            }
        }
    }
}

# ===========================================================================
# Pins and fill
# ===========================================================================
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {![inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                continue
            }
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                check_via "pin shapes" [$bterm getName] $via $x $y
            } elseif {[info exists low([[$box getTechLayer] getName])]} {
                record "pin shapes" "[$bterm getName] [[$box getTechLayer] getName]" \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

foreach fill [$block getFills] {
    set rect [$fill getRect]
    set layer [[$fill getTechLayer] getName]
    if {[info exists low($layer)] && [inside [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
        record "metal fill" "fill on $layer" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}

# ===========================================================================
# Report
# ===========================================================================
puts "keepout_check: $::env(ODB)"
puts [format "  %-16s (%s, %s) to (%s, %s) um, %s x %s um at the %s north-east corner" box \
    [um $box_x0] [um $box_y0] [um $box_x1] [um $box_y1] $size_um $size_um $corner]
puts [format "  %-16s %s" layers [lsort [array names low]]]
puts [format "  %-16s %d of %d" "routed nets" $routed [llength [$block getNets]]]
puts [format "  %-16s %d" "unplaced cells" $unplaced]
foreach class $classes {
    puts [format "  %-16s %8d" $class $count($class)]
}
if {$offenders ne {}} {
    puts "  first offenders of each class"
    puts [join $offenders \n]
}

set cells 0
foreach class [lrange $classes 0 5] {
    incr cells $count($class)
}
set shapes 0
foreach class [lrange $classes 6 end] {
    incr shapes $count($class)
}
if {$unplaced > 0} {
    fail "$unplaced cells are not placed"
}
if {$cells > 0 || $shapes > 0} {
    fail "$cells cells and $shapes M1 to M5 shapes in the keep-out"
}
puts "keepout_check: PASS"
