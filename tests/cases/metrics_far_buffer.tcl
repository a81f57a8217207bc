# ===========================================================================
# metrics_far_buffer.tcl : core_clk leaf buffer moved to a far corner
# ===========================================================================
read_db $::env(ODB)
set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# first buffer on the ungated tree that drives flops only
set queue [list [[$block findBTerm core_clk] getNet]]
while {[llength $queue] > 0 && ![info exists moved]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
            continue
        }
        set out [output_net $inst]
        set leaf 1
        foreach load [$out getITerms] {
            if {[$load isInputSignal] && ![regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
                set leaf 0
            }
        }
        if {$leaf} {
            set moved $inst
            break
        }
        lappend queue $out
    }
}
if {![info exists moved]} {
    error "no core_clk leaf buffer in $::env(ODB)"
}

# corner of the core farthest from the buffer
set core [$block getCoreArea]
set box [$moved getBBox]
set x0 [$box xMin]
set y0 [$box yMin]
set x [expr {$x0 - [$core xMin] < [$core xMax] - [$box xMax] ? [$core xMax] - [$box getDX] : [$core xMin]}]
set y [expr {$y0 - [$core yMin] < [$core yMax] - [$box yMax] ? [$core yMax] - [$box getDY] : [$core yMin]}]
$moved setLocation $x $y
puts "moved [$moved getName] from ($x0, $y0) to ($x, $y) dbu"

# The old routes no longer reach the buffer, so they are removed.
foreach iterm [$moved getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "removed the route of [$net getName]"
    }
}

write_db $::env(OUT)
