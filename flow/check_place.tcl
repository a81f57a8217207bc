# ===========================================================================
# check_place.tcl : constraints, macros and supplies after placement
# ===========================================================================

set failures {}
proc fail { message } {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# ---------------------------------------------------------------------------
# Slow corner views
# ---------------------------------------------------------------------------
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour { LVT RVT SLVT } {
  foreach lib [glob $kit/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}_SS_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $kit/fakeram_256x128.lib
read_liberty $kit/fakeram_256x64.lib

read_db $::env(STCH_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# A name in the SDC that matches nothing is only a warning in the timer, so
# every message from reading the SDC counts as a failure here.
foreach sdc $::env(STCH_SDC) {
  with_output_to_variable sdc_log [list read_sdc $sdc]
  foreach line [split $sdc_log "\n"] {
    if { [regexp {Warning|Error|\[WARNING|\[ERROR} $line] } {
      fail "$sdc: $line"
    }
  }
}
if { [llength [all_clocks]] == 0 } {
  fail "no clock defined after reading $::env(STCH_SDC)"
}

# Other modes are only read, since most endpoints are idle in scan shift.
if { [info exists ::env(STCH_NAMES_ONLY)] } {
  if { [llength $failures] == 0 } {
    puts "check_place: pass"
  } else {
    puts "check_place: fail ([llength $failures] findings)"
  }
  exit
}

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
    -loops -generated_clocks
}
foreach line [split $setup_log "\n"] {
  if { [string trim $line] ne "" } {
    fail "check_setup: $line"
  }
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if { [$inst getPlacementStatus] ni { FIRM LOCKED COVER } } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "macro $name is off the manufacturing grid"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr {$i + 1}] } { $j < [llength $macros] } { incr j } {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
         && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if { [llength $macros] != 7 } {
  fail "[llength $macros] macros, 7 expected"
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  fail "$unconnected supply pins on no net"
}

foreach net_name { VDD VSS } {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    fail "supply net $net_name missing"
    continue
  }
  if { [llength [$net getBTerms]] == 0 } {
    fail "supply net $net_name has no block pin"
  }
  if { [catch { check_power_grid -net $net_name -floorplanning } message] } {
    fail "check_power_grid $net_name: $message"
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if { [llength $failures] == 0 } {
  puts "check_place: pass"
} else {
  puts "check_place: fail ([llength $failures] findings)"
}
