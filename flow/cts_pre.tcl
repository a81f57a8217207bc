# ===========================================================================
# cts_pre.tcl : macro clock pins off the tree, clock wire RC
# ===========================================================================

# The tree builder gives macros a tree of their own, clocked well apart from
# the registers that drive them.  Their clock pins are taken off the clock
# net here and hung on the register tree by cts_post.tcl, which reads the
# net's name from a property on each macro.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  if { $clock_net eq "NULL" } {
    utl::error FLW 931 "macro [$inst getName] has no clock net"
  }
  odb::dbStringProperty_create $inst stch_clock_net [$clock_net getName]
  $clock_pin disconnect
  incr detached
}
utl::info FLW 932 "$detached macro clock pins taken off the clock net"

# The tree is routed on M5 and M6, so its wires are estimated on M5 and not
# with the platform's average clock wire.
set_wire_rc -clock -layer M5
