# ===========================================================================
# shift_exceptions_check.tcl : structure behind the shift-mode hold exceptions
# ===========================================================================

proc fail {message} {
    puts "shift_exceptions_check: FAIL $message"
    exit 1
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    fail "set ODB to a readable database"
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/shift.sdc"}]
if {![file readable $sdc]} {
    fail "cannot read $sdc"
}

# ===========================================================================
# Libraries and database
# ===========================================================================
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavour {LVT RVT SLVT} {
        set found [glob -nocomplain $kit/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
        if {[llength $found] == 0} {
            fail "no SS library for $group $flavour"
        }
        read_liberty [lindex [lsort $found] 0]
    }
}
read_liberty $kit/fakeram_256x128.lib
read_liberty $kit/fakeram_256x64.lib
if {[catch {read_db $::env(ODB)} message]} {
    fail "cannot read $::env(ODB): $message"
}
set block [ord::get_db_block]

# ===========================================================================
# Scan enable of every scan flop and clock gate
# ===========================================================================
# Each SE pin must be driven from the scan_en port through buffers and an
# even number of inverters, so that scan_en at 1 selects SI on every scan
# flop and opens every clock gate.  Any other driver is a failure.
proc enable_source {net} {
    global source_of
    set path {}
    set inverted 0
    while {1} {
        if {$net eq "NULL"} {
            set result "undriven"
            break
        }
        set name [$net getName]
        if {[info exists source_of($name)]} {
            set result $source_of($name)
            if {[string is integer -strict $result]} {
                set result [expr {($result + $inverted) % 2}]
            }
            break
        }
        lappend path [list $name $inverted]
        if {[llength [$net getBTerms]] > 0} {
            set port [[lindex [$net getBTerms] 0] getName]
            set result [expr {$port eq "scan_en" ? $inverted : "port $port"}]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            set result "undriven"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUFx} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INVx} $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {1 - $inverted}]
        } else {
            set result "[$inst getName] ($master)"
            break
        }
    }

    # Every net on the way shares the answer, relative to its own parity.
    foreach step $path {
        lassign $step name parity
        if {[string is integer -strict $result]} {
            set source_of($name) [expr {($result + $parity) % 2}]
        } else {
            set source_of($name) $result
        }
    }
    if {[string is integer -strict $result]} {
        return [expr {$result == 0 ? "scan_en" : "inverted scan_en"}]
    }
    return $result
}

set checked(SDFH) 0
set checked(ICG)  0
set wrong {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|ICG)} $master -> kind]} {
        continue
    }
    incr checked($kind)
    set source [enable_source [[$inst findITerm SE] getNet]]
    if {$source ne "scan_en"} {
        lappend wrong "[$inst getName]/SE from $source"
    }
}
puts [format "scan enable: %d scan flops, %d clock gates, %d SE pins not driven by scan_en" \
    $checked(SDFH) $checked(ICG) [llength $wrong]]
foreach line [lrange $wrong 0 9] {
    puts "    $line"
}
if {$checked(SDFH) == 0} {
    fail "no scan flop in $::env(ODB)"
}

# ===========================================================================
# Reset synchronizer stages under the shift constraints
# ===========================================================================
# The flops with an asynchronous clear are the synchronizer stages, which
# test_mode bypasses.  Under the shift constraints no timing path may lead
# from them to a register, latch, macro or port other than another such
# stage.  A path that stops at a gate input is cut by the case analysis.
set ::clock_tree_built 0
if {[catch {read_sdc $sdc} message]} {
    fail "cannot read $sdc: $message"
}

set stages {}
foreach pin [get_pins -quiet -hierarchical {*/RESETN */SETN}] {
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
        continue
    }
    set name [get_full_name [$pin instance]]
    if {$name ni $stages} {
        lappend stages $name
    }
}
set observed {}
foreach name $stages {
    set clock_pin [sta::find_pin $name/CLK]
    if {$clock_pin eq "NULL"} {
        fail "no clock pin on $name"
    }
    foreach end [find_timing_paths -from $clock_pin -path_delay max -unconstrained \
                     -group_path_count 1000 -endpoint_path_count 1] {
        set pin [$end pin]
        if {![$pin is_top_level_port]} {
            set owner  [get_full_name [$pin instance]]
            set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
            if {$owner in $stages || !([$master isSequential] || [$master isBlock])} {
                continue
            }
        }
        lappend observed "$name reaches [get_full_name $pin]"
    }
}
puts [format "synchronizer stages: %d with an asynchronous clear, %d paths out of them" \
    [llength $stages] [llength $observed]]
foreach line [lrange $observed 0 9] {
    puts "    $line"
}
if {[llength $stages] == 0} {
    fail "no flop with an asynchronous clear in $::env(ODB)"
}

if {[llength $wrong] > 0 || [llength $observed] > 0} {
    fail "[llength $wrong] SE pins, [llength $observed] synchronizer paths"
}
puts "shift_exceptions_check: PASS"
