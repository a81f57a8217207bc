# ===========================================================================
# region_report.tcl : texel region box and register-file read route
# ===========================================================================

source [file join [file dirname [info script]] .. flow cell_units.tcl]

proc fail {message} {
    puts "region_report: FAIL $message"
    exit 1
}

proc is_sequential {master} {
    expr {[$master isSequential] || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]}
}

proc unit_of {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(u_texel_rf|u_bilinear_l[01]|u_cache_l[01])[./]} $name -> unit]} {
        return $unit
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc um {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Centre-line length of a routed net, summed over the segments of its wire
# paths, in database units.
proc routed_length {net} {
    if {[info exists ::wire_length($net)]} {
        return $::wire_length($net)
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fail "net [$net getName] on a read route has no wire"
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set total 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set point [$path cget -point]
        set x [$point x]
        set y [$point y]
        while {[$paths getNextShape $shape]} {
            set point [$shape cget -point]
            set total [expr {$total + abs([$point x] - $x) + abs([$point y] - $y)}]
            set x [$point x]
            set y [$point y]
        }
    }
    set ::wire_length($net) $total
    return $total
}

# Length of the hop from the driver of net onto inst: the whole routed net
# on a routed database, the Manhattan distance between cell centres otherwise.
proc hop {net driver inst} {
    if {$::routed} {
        return [routed_length $net]
    }
    lassign [centre $driver] x0 y0
    lassign [centre $inst] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Longest length from a register-file storage flop to the pin through the
# net on it, -1 when no such flop reaches the pin.
proc reach {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return {-1 {}}
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return {-1 {}}
    }
    set before [arrival $driver]
    if {$before < 0} {
        return {-1 {}}
    }
    list [expr {$before + [hop $net $driver [$iterm getInst]]}] $driver
}

# The same to the output of inst. Combinational logic is acyclic, so the
# recursion ends, and every input of a combinational cell is taken to reach
# every output.
proc arrival {inst} {
    if {[info exists ::arrival($inst)]} {
        if {$::arrival($inst) == -2} {
            fail "combinational loop through [$inst getName]"
        }
        return $::arrival($inst)
    }
    if {[is_sequential [$inst getMaster]]} {
        set ::arrival($inst) [expr {[info exists ::storage($inst)] ? 0 : -1}]
        return $::arrival($inst)
    }
    set ::arrival($inst) -2
    set best -1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [reach $iterm] length driver
        if {$length > $best} {
            set best $length
            set ::from($inst) $driver
        }
    }
    set ::arrival($inst) $best
    return $best
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    fail "set ODB to a readable database"
}
set limit_um [expr {[info exists ::env(LIMIT_UM)] ? $::env(LIMIT_UM) : 60}]

if {[catch {read_db $::env(ODB)} message]} {
    fail "cannot read $::env(ODB): $message"
}
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set texel_unit [cell_units $block $texel_patterns]

# ===========================================================================
# Region cells, storage flops and filter input registers
# ===========================================================================
set unplaced 0
set cache_pins {}
foreach inst [$block getInsts] {
    set unit [unit_of $inst]
    if {$unit eq ""} {
        continue
    }
    set master [$inst getMaster]
    if {[string match u_cache_* $unit]} {
        if {[$master getType] eq "BLOCK"} {
            foreach iterm [$inst getITerms] {
                if {[string match rd_out* [[$iterm getMTerm] getName]]} {
                    lappend cache_pins [$iterm getBBox]
                }
            }
        }
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    if {![is_sequential $master] || [$inst findITerm D] eq "NULL"} {
        continue
    }
    if {$unit eq "u_texel_rf"} {
        set storage($inst) 1
    } else {
        lappend filter_inputs [$inst findITerm D]
    }
}

if {$unplaced > 0} {
    fail "$unplaced region cells are not placed"
}
if {[array size storage] == 0} {
    fail "no storage flops under u_texel_rf"
}
if {![info exists filter_inputs]} {
    fail "no flops under u_bilinear_l0 or u_bilinear_l1"
}

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# ===========================================================================
# Longest read route
# ===========================================================================
set worst -1
foreach d_pin $filter_inputs {
    lassign [reach $d_pin] length driver
    if {$length > $worst} {
        set worst $length
        set worst_end [$d_pin getInst]
        set worst_driver $driver
    }
}
if {$worst < 0} {
    fail "no filter input is reached from a register-file flop"
}

set hops 1
set start $worst_driver
while {[info exists from($start)]} {
    set start $from($start)
    incr hops
}

# ===========================================================================
# Report
# ===========================================================================
# The netlist is flat, so the region's logic is found from its registers:
# every cell given to a lens's register file, read addresses or filter,
# and every cell that the walk found on a read route.
set lens_cells {texel_l0 {} texel_l1 {} other {}}
dict for {inst unit} $texel_unit {
    if {[dict exists $lens_cells $unit]} {
        dict lappend lens_cells $unit $inst
    }
}
set selection 0
foreach inst [array names arrival] {
    if {$arrival($inst) >= 0 && ![is_sequential [$inst getMaster]]} {
        incr selection
        if {[dict get $texel_unit $inst] ni {texel_l0 texel_l1}} {
            dict lappend lens_cells other $inst
        }
    }
}

proc cell_box {cells} {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach inst $cells {
        if {![$inst isPlaced]} {
            fail "region cell [$inst getName] is not placed"
        }
        set bbox [$inst getBBox]
        set x0 [expr {min($x0, [$bbox xMin])}]
        set y0 [expr {min($y0, [$bbox yMin])}]
        set x1 [expr {max($x1, [$bbox xMax])}]
        set y1 [expr {max($y1, [$bbox yMax])}]
    }
    list $x0 $y0 $x1 $y1
}

proc box_text {box} {
    lassign $box x0 y0 x1 y1
    format "(%s, %s) to (%s, %s) um, %s x %s um" [um $x0] [um $y0] [um $x1] [um $y1] \
        [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]
}

set all_cells [concat {*}[dict values $lens_cells]]
lassign [cell_box $all_cells] x0 y0 x1 y1

puts "region_report: $::env(ODB)"
puts [format "  %-16s %s, %s of them on read routes, %s of those from other units" cells \
    [llength $all_cells] $selection [llength [dict get $lens_cells other]]]
puts [format "  %-16s %s" "bounding box" [box_text [list $x0 $y0 $x1 $y1]]]
foreach lens {texel_l0 texel_l1} {
    puts [format "  %-16s %s" "$lens box" [box_text [cell_box [dict get $lens_cells $lens]]]]
}

if {$cache_pins ne {}} {
    set gap {}
    foreach pin $cache_pins {
        set dx [expr {max(0, max([$pin xMin] - $x1, $x0 - [$pin xMax]))}]
        set dy [expr {max(0, max([$pin yMin] - $y1, $y0 - [$pin yMax]))}]
        lappend gap [expr {$dx + $dy}]
    }
    puts [format "  %-16s up to %s um outside the box" "cache read pins" [um [tcl::mathfunc::max {*}$gap]]]
}

if {$routed} {
    puts [format "  %-16s %s" method "routed wire length of every net on the path"]
} else {
    puts [format "  %-16s %s" method "estimate, Manhattan distance between cell centres (not routed)"]
}
puts [format "  %-16s %s" from [$start getName]]
puts [format "  %-16s %s/D" to [$worst_end getName]]
puts [format "  %-16s %s" nets $hops]
puts [format "  %-16s %s um (limit %s um)" "longest route" [um $worst] $limit_um]

if {$worst > $limit_um * $dbu} {
    fail "longest read route [um $worst] um is over $limit_um um"
}
puts "region_report: PASS"
