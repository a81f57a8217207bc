# ===========================================================================
# scan_netlist.tcl : gate netlist of a database for the scan bench
# ===========================================================================

if { ![info exists ::env(ODB)] || ![info exists ::env(NETLIST)] } {
  puts "scan_netlist: FAIL (ODB and NETLIST must be set)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Physical-only masters
# ---------------------------------------------------------------------------
# Fill, decap, tap, endcap and antenna cells have no logic function and no
# model, so they are left out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        set signal 1
      }
    }
    set type [$master getType]
    if { !$signal || [regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} $type] } {
      lappend physical [$master getName]
    }
  }
}

set removed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $physical } {
    incr removed
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
puts "scan_netlist: [llength [$block getInsts]] instances, $removed physical-only left out"
