# ===========================================================================
# cts_pre.tcl : leaf drivers, trunk and builder settings for the clock tree
# ===========================================================================

set block [ord::get_db_block]
set ::stch_dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# ---------------------------------------------------------------------------
# Macro clock taps
# ---------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, clocked well apart from
# the registers that drive them.  Each macro's clock pin is driven instead
# by a tap buffer just outside its halo, which the builder takes as a leaf
# of the register tree, so that the tree comes to the pin.  cts_post.tcl
# then moves the tap up the tree to clock the macro ahead of its registers.
set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set tap_offset [expr {round(3.0 * $::stch_dbu)}]
set taps 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  if { $clock_net eq "NULL" } {
    utl::error FLW 931 "macro [$inst getName] has no clock net"
  }

  # out through the macro edge nearest the pin
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set nearest 1e12
  foreach {gap location} [list \
      [expr {$pin_x - [$box xMin]}] [list [expr {[$box xMin] - $tap_offset}] $pin_y] \
      [expr {[$box xMax] - $pin_x}] [list [expr {[$box xMax] + $tap_offset}] $pin_y] \
      [expr {$pin_y - [$box yMin]}] [list $pin_x [expr {[$box yMin] - $tap_offset}]] \
      [expr {[$box yMax] - $pin_y}] [list $pin_x [expr {[$box yMax] + $tap_offset}]]] {
    if { $gap < $nearest } {
      set nearest $gap
      lassign $location tap_x tap_y
    }
  }
  set tap_x [expr {min(max($tap_x, [$core xMin]), [$core xMax] - [$tap_master getWidth])}]
  set tap_y [expr {min(max($tap_y, [$core yMin]), [$core yMax] - [$tap_master getHeight])}]

  set buffer [odb::dbInst_create $block $tap_master "clktap_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"]
  set net [odb::dbNet_create $block "[$buffer getName]_net"]
  $net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $clock_net
  $buffer setLocation $tap_x $tap_y
  $buffer setPlacementStatus PLACED
  incr taps
}
utl::info FLW 932 "$taps macro clock pins behind tap buffers"

# ---------------------------------------------------------------------------
# Leaf drivers
# ---------------------------------------------------------------------------
# Every register is clocked by a leaf driver placed among its registers: a
# clock gate, cloned where its registers spread wider than one leaf, or a
# buffer for the ungated registers.  The builder then balances one level of
# equal drivers, instead of gates whose own trees range from none to three
# levels.  A leaf holds at most 16 registers within a 20 um square, which
# keeps its net under about 20 fF (16 clock pins and 50 to 70 um of wire),
# so that one ICGx4 or BUFx4f drives it at a clock-pin slew of about 30 ps.
# Clock cells are SLVT, which takes about a sixth off the insertion delay
# for some 4,200 cells, under 3 % of the count against the specification's
# cap of 35 % SLVT.
set leaf_sinks    16
set leaf_span     20.0
set gate_master   [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]

proc stch_is_register { master } {
  expr {[$master isSequential] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]}
}

proc stch_pin_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  list $iterm [expr {$x / $::stch_dbu}] [expr {$y / $::stch_dbu}]
}

# Registers are split at the median of the longer side of their bounding
# box until every group fits one leaf.
proc stch_split_leaves { pins size span } {
  set xs {}
  set ys {}
  foreach pin $pins {
    lappend xs [lindex $pin 1]
    lappend ys [lindex $pin 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { [llength $pins] <= $size && max($width, $height) <= $span } {
    return [list $pins]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $pins]
  set half   [expr {[llength $sorted] / 2}]
  concat [stch_split_leaves [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
         [stch_split_leaves [lrange $sorted $half end] $size $span]
}

proc stch_centre { pins } {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set x [expr {$x + [lindex $pin 1]}]
    set y [expr {$y + [lindex $pin 2]}]
  }
  list [expr {round($x / [llength $pins] * $::stch_dbu)}] [expr {round($y / [llength $pins] * $::stch_dbu)}]
}

proc stch_move_pins { pins net } {
  foreach pin $pins {
    set iterm [lindex $pin 0]
    $iterm disconnect
    $iterm connect $net
  }
}

proc stch_place { inst location { status PLACED } } {
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
}

set ::stch_leaf_nets {}
set gates_moved   0
set gates_cloned  0
set leaf_buffers  0
foreach root { core_clk cfg_clk } {
  set root_net [[$block findBTerm $root] getNet]
  set ungated  {}
  set gates    {}
  foreach iterm [$root_net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^ICG} [[$inst getMaster] getName]] } {
      lappend gates $inst
    } elseif { [stch_is_register [$inst getMaster]] } {
      lappend ungated [stch_pin_xy $iterm]
    }
  }

  # Clock gates and their clones
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set registers {}
    foreach iterm [$gated_net getITerms] {
      if { [$iterm isInputSignal] && [stch_is_register [[$iterm getInst] getMaster]] } {
        lappend registers [stch_pin_xy $iterm]
      }
    }
    if { [llength $registers] == 0 } {
      continue
    }
    set leaves [stch_split_leaves $registers $leaf_sinks $leaf_span]
    $gate swapMaster $gate_master
    stch_place $gate [stch_centre [lindex $leaves 0]]
    lappend ::stch_leaf_nets $gated_net
    incr gates_moved
    set index 0
    foreach leaf [lrange $leaves 1 end] {
      incr index
      set name  "[$gate getName]_leaf$index"
      set clone [odb::dbInst_create $block $gate_master $name]
      foreach pin { CLK ENA SE } {
        set input [[$gate findITerm $pin] getNet]
        if { $input ne "NULL" } {
          [$clone findITerm $pin] connect $input
        }
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_leaf$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      stch_move_pins $leaf $net
      stch_place $clone [stch_centre $leaf]
      if { [$gate getGroup] ne "NULL" } {
        [$gate getGroup] addInst $clone
      }
      lappend ::stch_leaf_nets $net
      incr gates_cloned
    }
  }

  # Buffers for the ungated registers
  if { [llength $ungated] > 0 } {
    foreach leaf [stch_split_leaves $ungated $leaf_sinks $leaf_span] {
      set name   "clkleaf_${root}_$leaf_buffers"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net    [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $root_net
      [$buffer findITerm Y] connect $net
      stch_move_pins $leaf $net
      stch_place $buffer [stch_centre $leaf]
      lappend ::stch_leaf_nets $net
      incr leaf_buffers
    }
  }
}
utl::info FLW 933 "leaf drivers: $gates_moved clock gates placed among their registers, $gates_cloned clones, $leaf_buffers buffers"

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------
# core_clk enters on the south edge below the channel.  Two buffers carry
# it north along the channel, the first at the port, so that the weak port
# driver sees one buffer only, and the second a quarter of the way up.  The
# builder extends the second one's net to the root of its tree at the
# centre of the leaf drivers, so that no branch leaves the trunk before the
# centre.  Both are locked, since the builder otherwise moves the driver of
# the net to its root and leaves the trunk to its repair buffers.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set port_net [[$block findBTerm core_clk] getNet]
set port_loads {}
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend port_loads $iterm
  }
}
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set trunk_x  [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set trunk_y  [list [$core yMin] [expr {[$core yMin] + [$core dy] / 4}]]
set source $port_net
foreach step { 0 1 } {
  set name   "clktrunk_core_clk_$step"
  set buffer [odb::dbInst_create $block $trunk_master $name]
  set net    [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  stch_place $buffer [list $trunk_x [lindex $trunk_y $step]] LOCKED
  set source $net
}
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $source
}
set ::stch_trunk_root $source

global_connect

# ---------------------------------------------------------------------------
# Leaf drivers by their net before the tree
# ---------------------------------------------------------------------------
# cts_post.tcl checks that the builder left each leaf driver's clock input
# connected, and joins any that it did not to a sibling of the same net.
set ::stch_leaf_inputs [dict create]
foreach net $::stch_leaf_nets {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set inst [$driver getInst]
  set input [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  if { $input ne "NULL" && [$input getNet] ne "NULL" } {
    dict set ::stch_leaf_inputs $inst [[$input getNet] getName]
  }
}

# ---------------------------------------------------------------------------
# Builder settings
# ---------------------------------------------------------------------------
# The builder sees the leaf drivers as sinks of its own kind.  It groups
# them by the count that a BUFx8 drives with the wire of a group, and by a
# diameter that holds that count at the drivers' mean density over the
# free core.
set free_area [expr {double([$core dx]) * [$core dy] / ($::stch_dbu * $::stch_dbu)}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set free_area [expr {$free_area - double([$box getDX]) * [$box getDY] / ($::stch_dbu * $::stch_dbu)}]
  }
}
set leaf_count [llength $::stch_leaf_nets]
set group_size 8
set group_diameter [expr {int(ceil(2.0 * sqrt($group_size * $free_area / $leaf_count)))}]
utl::info FLW 934 [format "%d leaf drivers over %.0f um2: groups of %d within %d um" \
  $leaf_count $free_area $group_size $group_diameter]

set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) \
  -clk_nets [list [list [$::stch_trunk_root getName] cfg_clk]] \
  -macro_clustering_size $group_size \
  -macro_clustering_max_diameter $group_diameter \
  -sink_clustering_size $group_size \
  -sink_clustering_max_diameter $group_diameter]

# The tree is routed on M5 and M6, so its wires are estimated on M5 and not
# with the platform's average clock wire.
set_wire_rc -clock -layer M5
