# ===========================================================================
# step_paths.tcl : worst setup path into each mapping pipeline stage
# ===========================================================================

proc fail {message} {
    puts "step_paths: FAIL $message"
    exit 1
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    fail "set ODB to a readable database"
}
set spef ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef [file normalize $::env(SPEF)]
    if {![file readable $spef]} {
        fail "cannot read $spef"
    }
}
set root [file normalize [file dirname [info script]]/..]

# ===========================================================================
# Libraries and database, SS
# ===========================================================================
suppress_message STA 1212

# The two clocks share no period, which every search would repeat, and
# their crossings are bounded by set_max_delay.
suppress_message STA 1010

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $kit/asap7sc7p5t_${group}_${flavour}_SS_*.lib*]
    }
}
read_liberty $kit/fakeram_256x128.lib
read_liberty $kit/fakeram_256x64.lib
if {[catch {read_db $::env(ODB)} message]} {
    fail "cannot read $::env(ODB): $message"
}

# ===========================================================================
# Constraints and parasitics
# ===========================================================================
# Without SPEF the database is timed as the placement stage times it: the
# SDC that the flow wrote beside it, ideal clocks and placement parasitics.
# With SPEF it is timed as sign-off times the routed block: the functional
# SDC read from the checkout after the parasitics, propagated clocks and
# on-chip variation, and the SPEF read again after the SDC's loads.
if {$spef eq ""} {
    set sdc [file rootname $::env(ODB)].sdc
    if {[info exists ::env(SDC)]} {
        set sdc $::env(SDC)
    }
    if {![file readable $sdc]} {
        fail "cannot read $sdc"
    }
    read_sdc $sdc
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set timing "placed, $sdc, placement parasitics, ideal clocks"
} else {
    read_spef $spef
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1

    set sdc $root/constraints/func.sdc
    if {[info exists ::env(SDC)]} {
        set sdc [file normalize $::env(SDC)]
    }
    set here [pwd]
    cd $root
    source $sdc
    cd $here

    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set_operating_conditions -analysis_type on_chip_variation
    read_spef $spef
    set timing "routed, $sdc, $spef, propagated clocks, OCV"

    # The report lists each driver one space in, and a partly annotated
    # driver's missing loads two spaces in.  Drivers without a load (dummy
    # clock loads, spare tie outputs) have nothing to annotate.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {[regexp -all {Found \d+} $annotation] != 2} {
        fail "cannot read report_parasitic_annotation"
    }
    set unloaded 0
    set missing {}
    foreach line [split $annotation "\n"] {
        if {![regexp {^ (\S.*)$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        set port [get_ports -quiet $name]
        if {$pin ne ""} {
            set net [[sta::sta_to_db_pin $pin] getNet]
        } elseif {$port ne ""} {
            set net [[sta::sta_to_db_port $port] getNet]
        } else {
            fail "unknown driver $name in the annotation report"
        }
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            incr unloaded
            continue
        }
        lappend missing $name
    }
    if {[llength $missing] > 0} {
        fail "[llength $missing] loaded drivers without parasitics from $spef, first [lindex $missing 0]"
    }
    append timing ", $unloaded drivers without a load left unannotated"
}

# ===========================================================================
# Registers by stage
# ===========================================================================
# A stage is one micro-rotation of a CORDIC or one register stage of the
# lens polynomial.  Synthesis names the last CORDIC stage after the
# module's outputs and keeps the partial angle at module level.
proc stage_of {name} {
    if {![regexp {^u_map_(l[01])\.u_(azimuth|axis|rotate|poly)\.(.*)$} $name -> lens unit rest]} {
        return ""
    }
    set step ""
    if {[regexp {^g_step\[(\d+)\]\.} $rest -> n]} {
        set step [format "step %2d" $n]
    } elseif {$unit ne "poly" && [regexp {^(out_|angle_q)} $rest]} {
        set step "step 14"
    } elseif {$unit ne "poly" && [regexp {^partial_q} $rest]} {
        set step "step 13"
    } elseif {$unit eq "rotate" && [regexp {^first_} $rest]} {
        set step "step  0"
    } elseif {[regexp {^u_(square|radius)\.(mid|out)_} $rest -> multiply half]} {
        set step "$multiply [dict get {mid 1 out 2} $half]"
    } elseif {[regexp {^g_horner\[(\d)\]\.u_mult\.(mid|out)_} $rest -> h half]} {
        set step "horner$h [dict get {mid 1 out 2} $half]"
    } elseif {[regexp {^g_horner\[(\d)\]\.(p|s|theta|side)_q} $rest -> h]} {
        set step "horner$h add"
    }
    if {$step eq ""} {
        return ""
    }
    return [list $lens $unit $step]
}

set stages {}
foreach pin [all_registers -edge_triggered -data_pins] {
    if {[get_name $pin] ne "D"} {
        continue
    }
    set key [stage_of [regsub {/[^/]+$} [get_full_name $pin] ""]]
    if {$key ne ""} {
        dict lappend stages $key $pin
    }
}

set order {}
foreach lens {l0 l1} {
    foreach unit {azimuth axis} {
        for {set n 0} {$n < 15} {incr n} {
            lappend order [list $lens $unit [format "step %2d" $n]]
        }
    }
    foreach multiply {square horner0 horner1 horner2 radius} {
        lappend order [list $lens poly "$multiply 1"] [list $lens poly "$multiply 2"]
        if {[string match horner* $multiply]} {
            lappend order [list $lens poly "$multiply add"]
        }
    }
    for {set n 0} {$n < 15} {incr n} {
        lappend order [list $lens rotate [format "step %2d" $n]]
    }
}
foreach key $order {
    if {![dict exists $stages $key]} {
        fail "no registers for [join $key { }]"
    }
}

# ===========================================================================
# Worst path of each stage
# ===========================================================================
proc ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}

puts "step_paths: $timing"
puts "step_paths: setup WNS [ps [sta::worst_slack_cmd max]] ps over the block"
puts ""
puts [format "%-4s %-8s %-11s %8s %6s %7s %8s %8s  %s" \
    lens unit stage slack_ps levels buf_inv arr_ps start_ps "start point -> endpoint"]

set worst {}
foreach key $order {
    set ends [find_timing_paths -path_delay max -to [dict get $stages $key] \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        fail "no constrained path into [join $key { }]"
    }
    set end [lindex $ends 0]

    # cells between the two registers, clock network left out
    set start [[[$end path] start_path] pin]
    set capture [[$end pin] instance]
    set cells {}
    foreach pin [[$end path] pins] {
        if {$pin eq $start} {
            break
        }
        if {![$pin is_top_level_port] && [$pin instance] ne $capture} {
            dict set cells [$pin instance] 1
        }
    }
    set levels 0
    set buffers 0
    foreach instance [dict keys $cells] {
        incr levels
        set cell [$instance liberty_cell]
        if {[$cell is_buffer] || [$cell is_inverter]} {
            incr buffers
        }
    }

    set slack [ps [$end slack]]
    puts [format "%-4s %-8s %-11s %8s %6d %7d %8s %8s  %s -> %s" {*}$key $slack \
        $levels $buffers [ps [$end data_arrival_time]] [ps [[[$end path] start_path] arrival]] \
        [get_full_name $start] [get_full_name [$end pin]]]

    set unit [lindex $key 1]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack [$end pin] $key]
    }
}

# ===========================================================================
# Worst stage of each unit
# ===========================================================================
puts ""
puts [format "%-8s %-16s %8s" unit stage slack_ps]
foreach unit {azimuth axis poly rotate} {
    lassign [dict get $worst $unit] slack pin key
    puts [format "%-8s %-16s %8s" $unit "[lindex $key 0] [lindex $key 2]" $slack]
}
foreach unit {azimuth axis poly rotate} {
    lassign [dict get $worst $unit] slack pin key
    puts ""
    puts "step_paths: worst path of $unit ([join $key { }])"
    report_checks -path_delay max -to $pin -fields {fanout cap slew} -digits 1
}
