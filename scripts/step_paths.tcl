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
# Release 1.1 has a stage for each CORDIC micro-rotation (g_step) and for
# each register stage of the five polynomial multiplies.  Synthesis names
# the last CORDIC stage after the module's outputs and keeps the partial
# angle at module level.
proc released_stage {unit rest} {
    if {[regexp {^g_step\[(\d+)\]\.} $rest -> n]} {
        return [format "step %2d" $n]
    } elseif {$unit ne "poly" && [regexp {^(out_|angle_q)} $rest]} {
        return "step 14"
    } elseif {$unit ne "poly" && [regexp {^partial_q} $rest]} {
        return "step 13"
    } elseif {$unit eq "rotate" && [regexp {^first_} $rest]} {
        return "step  0"
    } elseif {[regexp {^u_(square|radius)\.(mid|out)_} $rest -> multiply half]} {
        return "$multiply [dict get {mid 1 out 2} $half]"
    } elseif {[regexp {^g_horner\[(\d)\]\.u_mult\.(mid|out)_} $rest -> h half]} {
        return "horner$h [dict get {mid 1 out 2} $half]"
    } elseif {[regexp {^g_horner\[(\d)\]\.(p|s|theta|side)_q} $rest -> h]} {
        return "horner$h add"
    }
    return ""
}

# The folded CORDICs have five stages (g_stage) of three micro-rotations.
# Valid bit n selects micro-rotation n, so it goes with stage n / 3, where
# synthesis may also name it after that stage's select.  The output, partial
# angle and last valid bit belong to stage 4.  The polynomial has a front
# and a back multiplier, the back one's operand register, the sum register,
# and side registers for theta, s, the side data and the valid chain.
proc folded_stage {unit rest} {
    set labels {0 "stage 0 (0-2)" 1 "stage 1 (3-5)" 2 "stage 2 (6-8)" 3 "stage 3 (9-11)" 4 "stage 4 (12-14)"}
    if {$unit ne "poly"} {
        if {[regexp {^g_stage\[(\d)\]\.} $rest -> m] && [dict exists $labels $m]} {
            return [dict get $labels $m]
        } elseif {[regexp {^valid\[(\d+)\]} $rest -> n] && $n >= 1 && $n <= 15} {
            return [dict get $labels [expr {min($n / 3, 4)}]]
        } elseif {[regexp {^(out_|partial_q|angle_q)} $rest]} {
            return [dict get $labels 4]
        }
    } elseif {[regexp {^u_(front|back)\.(mid|out)_} $rest -> multiply half]} {
        return "$multiply [dict get {mid 1 out 2} $half]"
    } elseif {[regexp {^back_[ab]\[} $rest]} {
        return "operand"
    } elseif {[regexp {^sum_q\[} $rest]} {
        return "sum"
    } elseif {[regexp {^(g_stage\[\d\]\.|s_first\[|s_second\[|out_theta\[|out_side\[|valid\[)} $rest]} {
        return "side"
    }
    return ""
}

set registers {}
foreach pin [all_registers -edge_triggered -data_pins] {
    if {[get_name $pin] ne "D"} {
        continue
    }
    set name [regsub {/[^/]+$} [get_full_name $pin] ""]
    if {[regexp {^u_map_(l[01])\.u_(azimuth|axis|rotate|poly)\.(.*)$} $name -> lens unit rest]} {
        lappend registers [list $lens $unit $rest $pin]
    }
}

# The structure is told by the CORDICs' stage names, and a database with
# both or neither is refused.
set released 0
set folded 0
foreach register $registers {
    lassign $register lens unit rest
    if {$unit ne "poly" && [string match {g_step\[*} $rest]} {
        incr released
    } elseif {$unit ne "poly" && [string match {g_stage\[*} $rest]} {
        incr folded
    }
}
if {$released > 0 && $folded > 0} {
    fail "unknown structure, $released CORDIC registers in g_step and $folded in g_stage"
} elseif {$released > 0} {
    set structure released
} elseif {$folded > 0} {
    set structure folded
} else {
    fail "unknown structure, no CORDIC registers in g_step or g_stage among [llength $registers] mapping pipeline registers"
}

# A folded register outside every group stops the run.  Release 1.1's
# Horner valid flops stay out of its groups, as before.
set stages {}
foreach register $registers {
    lassign $register lens unit rest pin
    set step [${structure}_stage $unit $rest]
    if {$step ne ""} {
        dict lappend stages [list $lens $unit $step] $pin
    } elseif {$structure eq "folded"} {
        fail "unknown register u_map_$lens.u_$unit.$rest in the folded structure"
    }
}

set order {}
foreach lens {l0 l1} {
    if {$structure eq "released"} {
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
    } else {
        foreach unit {azimuth axis} {
            for {set m 0} {$m < 5} {incr m} {
                lappend order [list $lens $unit [folded_stage $unit "g_stage\[$m\]."]]
            }
        }
        foreach group {{front 1} {front 2} operand {back 1} {back 2} sum side} {
            lappend order [list $lens poly $group]
        }
        for {set m 0} {$m < 5} {incr m} {
            lappend order [list $lens rotate [folded_stage rotate "g_stage\[$m\]."]]
        }
    }
}
foreach key $order {
    if {![dict exists $stages $key]} {
        fail "no registers for [join $key { }]"
    }
}
set width [tcl::mathfunc::max {*}[lmap key $order {string length [lindex $key 2]}]]

# ===========================================================================
# Worst path of each stage
# ===========================================================================
proc ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}

puts "step_paths: $timing"
puts "step_paths: $structure mapping pipelines, [llength $order] register groups"
puts "step_paths: setup WNS [ps [sta::worst_slack_cmd max]] ps over the block"
puts ""
puts [format "%-4s %-8s %-${width}s %8s %6s %7s %8s %8s  %s" \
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
    puts [format "%-4s %-8s %-${width}s %8s %6d %7d %8s %8s  %s -> %s" {*}$key $slack \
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
puts [format "%-8s %-[expr {$width + 5}]s %8s" unit stage slack_ps]
foreach unit {azimuth axis poly rotate} {
    lassign [dict get $worst $unit] slack pin key
    puts [format "%-8s %-[expr {$width + 5}]s %8s" $unit "[lindex $key 0] [lindex $key 2]" $slack]
}
foreach unit {azimuth axis poly rotate} {
    lassign [dict get $worst $unit] slack pin key
    puts ""
    puts "step_paths: worst path of $unit ([join $key { }])"
    report_checks -path_delay max -to $pin -fields {fanout cap slew} -digits 1
}
