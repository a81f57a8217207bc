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

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    expr {$loads + [llength [$net getBTerms]]}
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

# Graph of a routed net as a dict from node to {neighbour length ...}.  A
# node is a point {layer x y} of the wire paths, a segment is an edge of its
# length and a via an edge of none.  Paths are joined by shared points only,
# because the router may write each piece as a path of its own, and a
# segment is cut wherever a point of the same layer lies inside it.
proc wire_graph {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fail "net [$net getName] on a read route has no wire"
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set nodes {}
    set segments {}
    set vias {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set point [$path cget -point]
        set node [list [[$path cget -layer] getName] [$point x] [$point y]]
        dict set nodes $node {}
        while {[$paths getNextShape $shape]} {
            set point [$shape cget -point]
            set next [list [[$shape cget -layer] getName] [$point x] [$point y]]
            dict set nodes $next {}
            if {[[$shape cget -shape] isVia]} {
                lappend vias $node $next
            } else {
                lappend segments $node $next
            }
            set node $next
        }
    }

    # points by layer and track
    set on_row {}
    set on_column {}
    foreach node [dict keys $nodes] {
        lassign $node layer x y
        dict lappend on_row [list $layer $y] $x
        dict lappend on_column [list $layer $x] $y
    }

    # segments cut at inner points
    set graph {}
    foreach {a b} $segments {
        lassign $a layer xa ya
        lassign $b - xb yb
        set stops [list $a $b]
        if {$ya == $yb} {
            foreach x [dict get $on_row [list $layer $ya]] {
                if {$x > min($xa, $xb) && $x < max($xa, $xb)} {
                    lappend stops [list $layer $x $ya]
                }
            }
            set stops [lsort -integer -index 1 $stops]
        } elseif {$xa == $xb} {
            foreach y [dict get $on_column [list $layer $xa]] {
                if {$y > min($ya, $yb) && $y < max($ya, $yb)} {
                    lappend stops [list $layer $xa $y]
                }
            }
            set stops [lsort -integer -index 2 $stops]
        }
        set from [lindex $stops 0]
        foreach to [lrange $stops 1 end] {
            set length [expr {abs([lindex $to 1] - [lindex $from 1]) + abs([lindex $to 2] - [lindex $from 2])}]
            dict lappend graph $from $to $length
            dict lappend graph $to $from $length
            set from $to
        }
    }
    foreach {a b} $vias {
        dict lappend graph $a $b 0
        dict lappend graph $b $a 0
    }
    return $graph
}

# Wire points that lie on a pin shape, on the shape's own layer.  The
# points come as a dict from layer to nodes.
proc pin_nodes {iterm layers} {
    set found {}
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        set name [$layer getName]
        if {[$layer getType] ne "ROUTING" || ![dict exists $layers $name]} {
            continue
        }
        foreach node [dict get $layers $name] {
            lassign $node - x y
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                lappend found $node
            }
        }
    }
    return [lsort -unique $found]
}

# Shortest wire length from the driver pin to every point of the net, by
# label correction, which is exact for lengths of zero and above.
proc wire_distances {net driver} {
    if {[info exists ::wire_distance($net)]} {
        return $::wire_distance($net)
    }
    set graph [wire_graph $net]
    set layers {}
    foreach node [dict keys $graph] {
        dict lappend layers [lindex $node 0] $node
    }
    set ::wire_layers($net) $layers

    set queue [pin_nodes $driver $layers]
    if {$queue eq {}} {
        fail "driver pin [pin_name $driver] is not found on the wire of net [$net getName]"
    }
    set distance {}
    foreach node $queue {
        dict set distance $node 0
    }
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set node [lindex $queue $index]
        set here [dict get $distance $node]
        foreach {next length} [dict get $graph $node] {
            set there [expr {$here + $length}]
            if {![dict exists $distance $next] || $there < [dict get $distance $next]} {
                dict set distance $next $there
                lappend queue $next
            }
        }
    }
    set ::wire_distance($net) $distance
    return $distance
}

# Routed length from the driver pin to one load pin, along the wire.
proc wire_hop {net driver load} {
    set distance [wire_distances $net $driver]
    set nodes [pin_nodes $load $::wire_layers($net)]
    if {$nodes eq {}} {
        fail "load pin [pin_name $load] is not found on the wire of net [$net getName]"
    }
    set best -1
    foreach node $nodes {
        if {[dict exists $distance $node] && ($best < 0 || [dict get $distance $node] < $best)} {
            set best [dict get $distance $node]
        }
    }
    if {$best < 0} {
        fail "load pin [pin_name $load] is not joined to the driver on the wire of net [$net getName]"
    }
    return $best
}

# Length of the hop from the driver pin of net to the load pin: along the
# routed wire, the whole routed net, or the Manhattan distance between cell
# centres on a placed database.
proc hop {net driver load} {
    switch $::method {
        wire {
            return [wire_hop $net $driver $load]
        }
        whole {
            return [routed_length $net]
        }
    }
    lassign [centre [$driver getInst]] x0 y0
    lassign [centre [$load getInst]] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Longest length from a register-file storage flop to the pin through the
# net on it, -1 when no such flop reaches the pin.
proc reach {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return -1
    }
    set driver [driver_pin $net]
    if {$driver eq ""} {
        return -1
    }
    set before [arrival [$driver getInst]]
    if {$before < 0} {
        return -1
    }
    expr {$before + [hop $net $driver $iterm]}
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
        set length [reach $iterm]
        if {$length > $best} {
            set best $length
            set ::from($inst) $iterm
        }
    }
    set ::arrival($inst) $best
    return $best
}

# Longest read route under one method, as its length and the load pins on
# it from the filter input back to the storage flop.
proc longest_route {method} {
    set ::method $method
    array unset ::arrival
    array unset ::from
    set worst -1
    foreach d_pin $::filter_inputs {
        set length [reach $d_pin]
        if {$length > $worst} {
            set worst $length
            set end $d_pin
        }
    }
    if {$worst < 0} {
        fail "no filter input is reached from a register-file flop"
    }
    set pins [list $end]
    while {[info exists ::from([[driver_pin [$end getNet]] getInst])]} {
        set end $::from([[driver_pin [$end getNet]] getInst])
        lappend pins $end
    }
    list $worst $pins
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
if {$routed} {
    lassign [longest_route whole] whole_worst whole_pins
    set whole_start [[driver_pin [[lindex $whole_pins end] getNet]] getInst]
    lassign [longest_route wire] worst pins
} else {
    lassign [longest_route estimate] worst pins
}
set worst_end [[lindex $pins 0] getInst]
set start [[driver_pin [[lindex $pins end] getNet]] getInst]
set hops [llength $pins]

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
    puts [format "  %-16s %s" method "routed wire from the driver pin to the load pin of every net on the path"]
} else {
    puts [format "  %-16s %s" method "estimate, Manhattan distance between cell centres (not routed)"]
}
puts [format "  %-16s %s" from [$start getName]]
puts [format "  %-16s %s/D" to [$worst_end getName]]
puts [format "  %-16s %s" nets $hops]

# hops from the storage flop on
if {$routed} {
    puts [format "    %-44s %6s %10s %10s" net loads "hop um" "net um"]
} else {
    puts [format "    %-44s %6s %10s" net loads "hop um"]
}
foreach pin [lreverse $pins] {
    set net [$pin getNet]
    set line [format "    %-44s %6d %10s" [$net getName] [load_count $net] [um [hop $net [driver_pin $net] $pin]]]
    if {$routed} {
        append line [format " %10s" [um [routed_length $net]]]
    }
    puts $line
}
puts [format "  %-16s %s um (limit %s um)" "longest route" [um $worst] $limit_um]
if {$routed} {
    puts [format "  %-16s %s um over %s nets, from %s to %s/D, not judged" "whole nets" [um $whole_worst] \
        [llength $whole_pins] [$whole_start getName] [[[lindex $whole_pins 0] getInst] getName]]
}

if {$worst > $limit_um * $dbu} {
    fail "longest read route [um $worst] um is over $limit_um um"
}
puts "region_report: PASS"
