# ===========================================================================
# layout_metrics.tcl : utilization and core_clk tree figures at TT
# ===========================================================================

proc fail {which} {
    puts "layout_metrics: FAIL ($which)"
    exit 1
}

proc area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

proc row {figure value target} {
    puts [format "  %-36s %-22s %s" $figure $value $target]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    if {[info exists nets]} {
        return $nets
    }
    return {}
}

proc sta_pin {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

proc number {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "$property of [get_full_name $pin] cannot be computed ($value)"
    }
    return $value
}

proc summary {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    fail "set ODB to a readable database"
}
if {![info exists ::env(FLOW_HOME)]} {
    fail "set FLOW_HOME to the ORFS flow folder"
}
set root [file dirname [file dirname [file normalize [info script]]]]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/func.sdc"}]
if {![file readable $sdc]} {
    fail "cannot read the constraints $sdc"
}

if {[catch {read_db $::env(ODB)} message]} {
    fail "cannot read $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no block in $::env(ODB)"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
    fail "no core area in $::env(ODB)"
}

# ===========================================================================
# Utilization
# ===========================================================================
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set unplaced 0
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    dict set masters $name $master
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
    } elseif {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]
              || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        set tap_area [expr {$tap_area + [area $master]}]
    } else {
        set cell_area [expr {$cell_area + [area $master]}]
    }
}
if {$unplaced > 0} {
    fail "$unplaced cells are not placed"
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set free_area [expr {$core_area - $macro_area}]
if {$cell_area <= 0 || $free_area <= 0} {
    fail "no standard cells or no free core area"
}

# ===========================================================================
# Typical corner libraries
# ===========================================================================
# Each threshold flavour in use takes the kit's TT files of every cell
# group, and each macro its own Liberty, which has a typical view only.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavours {}
set libraries {}
dict for {name master} $masters {
    if {[$master isBlock]} {
        lappend libraries $lib_dir/$name.lib
    } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> suffix]} {
        dict set flavours [dict get {R RVT L LVT SL SLVT SRAM SRAM} $suffix] 1
    }
}
foreach flavour [dict keys $flavours] {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavour}_TT_nldm_*.lib*]
    if {[llength $files] < 5} {
        fail "no TT libraries of $flavour in $lib_dir"
    }
    lappend libraries {*}[lsort $files]
}
foreach library [lsort -unique $libraries] {
    if {![file readable $library] || [catch {read_liberty $library} message]} {
        fail "cannot read $library"
    }
}
dict for {name master} $masters {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {[sta::find_liberty_cell $name] eq "NULL"} {
        fail "no TT timing model of $name"
    }
}

# ===========================================================================
# Constraints and parasitics
# ===========================================================================
if {[catch {read_sdc $sdc} message]} {
    fail "cannot read $sdc: $message"
}
set clock [get_clocks -quiet core_clk]
if {[llength $clock] != 1} {
    fail "no clock core_clk in $sdc"
}
if {abs([get_property $clock period] - 941) > 1e-3} {
    fail "core_clk period [get_property $clock period] is not 941 ps"
}
set_propagated_clock [all_clocks]

set spef ""
foreach corner {TYPICAL SLOW FAST} {
    if {[info exists ::env(SPEF_$corner)] && $::env(SPEF_$corner) ne ""} {
        set spef $::env(SPEF_$corner)
        break
    }
}
# The kit has one RC set, so the extraction of any corner serves TT.
if {$spef ne ""} {
    if {![file readable $spef] || [catch {read_spef $spef} message]} {
        fail "cannot read $spef"
    }
    set parasitics "SPEF $spef"
    # Property queries do not build the timing graph, and on a database
    # read with a SPEF only they crashed OpenSTA (signal 11 in
    # sta::Graph::pinVertices), so timing is updated first.  The slack it
    # prints is at TT and no figure of this check.
    report_worst_slack -max
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, no SPEF given"
}

# ===========================================================================
# Clock network of core_clk
# ===========================================================================
# Walk from the port through buffers, inverters, clock gates and any other
# logic.  Flops, latches and macros end the walk as sinks.
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no core_clk port"
}
set queue [list [$port getNet]]
set visited [dict create]
set buffers 0
set gates 0
set others 0
set registers {}
set macros {}
set tree_pins {}
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $visited $net]} {
        continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            lappend macros $iterm
        } elseif {[regexp {^ICG} $name]} {
            incr gates
            lappend tree_pins $iterm
            lappend queue {*}[output_net $inst]
        } elseif {[$master isSequential] || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]} {
            lappend registers $iterm
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
            incr buffers
            lappend tree_pins $iterm
            lappend queue {*}[output_net $inst]
        } else {
            incr others
            lappend tree_pins $iterm
            lappend queue {*}[output_net $inst]
        }
    }
}

# ===========================================================================
# Insertion delay, skew and slew
# ===========================================================================
set failures {}
if {[llength $registers] == 0} {
    lappend failures "no register on core_clk"
} elseif {$buffers == 0} {
    lappend failures "no clock tree, core_clk is ideal"
} else {
    # Every sink is timed from the rising edge of core_clk at the port.
    foreach iterm $registers {
        set pin [sta_pin $iterm]
        lappend register_latency [number $pin arrival_max_rise]
        lappend sink_slew [expr {max([number $pin slew_max_rise], [number $pin slew_max_fall])}]
    }
    foreach iterm $macros {
        set pin [sta_pin $iterm]
        lappend macro_latency [number $pin arrival_max_rise]
        lappend sink_slew [expr {max([number $pin slew_max_rise], [number $pin slew_max_fall])}]
    }
    set tree_slew 0.0
    foreach iterm $tree_pins {
        set pin [sta_pin $iterm]
        set tree_slew [expr {max($tree_slew, [number $pin slew_max_rise], [number $pin slew_max_fall])}]
    }
    # report_clock_skew fails on -clocks in this OpenROAD build, so every
    # clock is reported and the core_clk section is read.
    with_output_to_variable skew_report {
        report_clock_skew -setup
    }
}

# ===========================================================================
# Report
# ===========================================================================
puts "layout_metrics: $::env(ODB)"
row parasitics $parasitics ""
row corner "TT, [llength [lsort -unique $libraries]] Liberty files" ""
row "clock network" "$buffers buffers, $gates clock gates, $others other cells" ""
row "clock sinks" "[llength $registers] registers, [llength $macros] macros" ""
puts ""
row figure value target
row "core area" [format "%.0f um2" $core_area] ""
row "standard cells" [format "%.0f um2" $cell_area] "without taps, endcaps and fill"
row "macros" [format "%.0f um2" $macro_area] ""
row "utilization, cells / (core - macros)" [format "%.1f %%" [expr {100 * $cell_area / $free_area}]] "report only"
row "utilization, cells / core" [format "%.1f %%" [expr {100 * $cell_area / $core_area}]] "report only"
row "utilization, (cells + macros) / core" [format "%.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
    "report only, 53 % at the start"

if {[info exists register_latency]} {
    lassign [summary $register_latency] low mean high
    row "insertion, registers" [format "%.1f / %.1f / %.1f ps" $low $mean $high] "min / mean / max"
    set insertion $high
    set skew [expr {$high - $low}]
    set register_mean $mean
    if {[info exists macro_latency]} {
        lassign [summary $macro_latency] low mean high
        row "insertion, macros" [format "%.1f / %.1f / %.1f ps" $low $mean $high] "min / mean / max"
        set insertion [expr {max($insertion, $high)}]
        row "macro lead on the registers" [format "%.1f ps" [expr {$register_mean - $mean}]] "report only, about 50 ps planned"
    }
    row "insertion delay, max" [format "%.1f ps" $insertion] "300 ps"
    row "skew, registers max - min" [format "%.1f ps" $skew] "40 ps"
    set core_section [string range $skew_report [string first "Clock core_clk" $skew_report] end]
    if {[string first "Clock core_clk" $skew_report] >= 0
        && [regexp {(-?[0-9.]+)\s+setup skew} $core_section -> reported]} {
        row "skew, report_clock_skew" [format "%.1f ps" $reported] "report only, with derates and uncertainty"
    } else {
        lappend failures "report_clock_skew gave no figure"
    }
    set slew [tcl::mathfunc::max {*}$sink_slew]
    row "clock-pin slew, max" [format "%.1f ps" $slew] "60 ps"
    row "tree pin slew, max" [format "%.1f ps" $tree_slew] "report only"

    if {$insertion > 300} {
        lappend failures [format "insertion delay %.1f ps over 300 ps" $insertion]
    }
    if {$skew > 40} {
        lappend failures [format "skew %.1f ps over 40 ps" $skew]
    }
    if {$slew > 60} {
        lappend failures [format "clock-pin slew %.1f ps over 60 ps" $slew]
    }
}

if {$failures ne {}} {
    fail [join $failures ", "]
}
puts "layout_metrics: PASS"
