# ===========================================================================
# eco_hold.tcl : route an ECO's cleared nets with every other net held
# ===========================================================================
# The detailed router rips up and reroutes nets in its windows round a
# change, whatever their wire type, and holding a net as a special net in
# the session that holds the database does not stop it: on the flow's gcd
# design it then routed the held nets again and changed 133 of 401 others.
# Read from a DEF, a special net is an obstacle only.  The ECO's route
# therefore runs in a scratch session built from a DEF in which every
# routed net that the ECO keeps is a special net with its shapes as
# special wiring; the router there sees only the cleared nets' guides, and
# their new wires are copied back into the database op by op.
#
#   stch_hold_write    the database's session: writes the DEF, the guides
#                      and the list of nets to route (the held nets'
#                      conversion is not written to any database)
#   stch_scratch_load  the scratch session: libraries, DEF and guides
#   stch_wire_dump     the scratch session: the routed nets' wires
#   stch_wire_replay   the database's session: the wires back, each read
#                      back and compared op by op with the scratch session's
#
# Wires are copied with the wire decoder and encoder, which keep the
# router's paths, extensions, patches and vias as they are.

# A wire's ops as the decoder reads them, one list a line, with layers,
# vias, rules and pins by name.  Junctions are the decoder's junction ids
# (positions in the wire's op stream), which the replay maps to its own.  A
# patch (RECT) is read from the wire's data at its op, since the decoder
# returns it only through reference arguments.  Block vias met are added
# to the dict that vias_name names, with their boxes.
proc stch_wire_ops { wire vias_name } {
  upvar 1 $vias_name vias
  set decoder [odb::dbWireDecoder]
  set ops {}
  $decoder begin $wire
  while { 1 } {
    set op [$decoder next]
    switch $op {
      0 { lappend ops [list P [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { lappend ops [list J [$decoder getJunctionValue] [$decoder getWireType]] }
      2 { lappend ops [list S [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      3 { lappend ops [list V [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { lappend ops [list p {*}[$decoder getPoint] [$decoder getJunctionId]] }
      5 { lappend ops [list q {*}[$decoder getPoint_ext] [$decoder getJunctionId]] }
      6 {
        set via [$decoder getVia]
        set boxes {}
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set vias [$via getName] [lsort $boxes]
        lappend ops [list v [$via getName] [$decoder getJunctionId]]
      }
      7 { lappend ops [list t [[$decoder getTechVia] getName] [$decoder getJunctionId]] }
      8 {
        set at [$decoder getJunctionId]
        set rect {}
        for { set k 0 } { $k < 4 } { incr k } {
          set code [expr {[$wire getOpcode [expr {$at + $k}]] & 31}]
          if { $code != ($k == 0 ? 14 : 11) } {
            utl::error FLW 976 "wire of [[$wire getNet] getName]: op $code at [expr {$at + $k}] where a patch's data was expected"
          }
          lappend rect [$wire getData [expr {$at + $k}]]
        }
        lappend ops [list r {*}$rect]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend ops [list i [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 { lappend ops [list b [[$decoder getBTerm] getName]] }
      11 {
        set rule [$decoder getRule]
        lappend ops [list R [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      }
      12 { break }
      default { utl::error FLW 976 "wire of [[$wire getNet] getName] has decoder op $op, which the copy does not know" }
    }
  }
  return $ops
}

# Checksum of a wire's ops, patches included.
proc stch_wire_sum { wire } {
  set vias [dict create]
  return [zlib crc32 [join [stch_wire_ops $wire vias] "\n"]]
}

proc stch_wire_sums { block } {
  set sums [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire eq "NULL" } {
      continue
    }
    dict set sums [$net getName] [stch_wire_sum $wire]
  }
  return $sums
}

# ---------------------------------------------------------------------------
# The database's session: DEF, guides and nets to route
# ---------------------------------------------------------------------------
# Nets to route are the signal nets without a wire that join two terminals
# or more.  Every other net with a wire is held.  A held net that carries a
# non-default rule has its wire boxes on the layers of grow_levels (routing
# levels) widened on each side by the rule's spacing less the layer's, so
# that new wires keep the rule's spacing from it; vias and the lower layers
# are written as they are, since the main route meets pins there at the
# layer's own spacing.  Returns the number of nets to route.
proc stch_hold_write { block def_file guide_file nets_file grow_levels } {
  set route {}
  set held {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    if { [$net getWire] ne "NULL" } {
      lappend held $net
    } elseif { [$net getITermCount] + [$net getBTermCount] > 1 } {
      lappend route $net
    }
  }

  # The routing layers that global routing set on the block do not travel
  # in a DEF, so they lead the guide file.
  set file [open $guide_file w]
  puts $file [list layers [$block getMinRoutingLayer] [$block getMaxRoutingLayer] \
                [$block getMinLayerForClock] [$block getMaxLayerForClock]]
  set names [open $nets_file w]
  set missing 0
  foreach net $route {
    puts $names [$net getName]
    set guides [$net getGuides]
    if { [llength $guides] == 0 } {
      incr missing
      continue
    }
    puts $file "net [list [$net getName]]"
    foreach guide $guides {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      puts $file [list guide [[$guide getLayer] getName] \
                    [expr {$via eq "NULL" ? "-" : [$via getName]}] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
  }
  close $file
  close $names
  if { $missing > 0 } {
    utl::error FLW 971 "$missing nets to route have no global-route guide"
  }

  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set grown 0
  foreach net $held {
    set wire [$net getWire]
    set rule [$net getNonDefaultRule]
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $pshape] } {
        set shape [$pshape cget -shape]
        if { [$shape isVia] } {
          set point [$pshape cget -point]
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
          continue
        }
        set layer [$shape getTechLayer]
        set grow 0
        if { $rule ne "NULL" && [$layer getRoutingLevel] in $grow_levels } {
          set layer_rule [$rule getLayerRule $layer]
          if { $layer_rule ne "NULL" } {
            set grow [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
          }
        }
        if { $grow > 0 } {
          incr grown
        }
        odb::dbSBox_create $swire $layer \
          [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
          [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE
      }
    }
    $net clearGuides
    odb::dbWire_destroy $wire
    $net setSpecial
  }
  write_def $def_file
  utl::info FLW 972 "[llength $route] nets to route, [llength $held] nets held as special wiring ($grown boxes of non-default-rule nets widened by the rule's extra spacing)"
  return [llength $route]
}

# ---------------------------------------------------------------------------
# The scratch session
# ---------------------------------------------------------------------------
# The libraries are the flow's LEFs, read as the flow reads them.
proc stch_scratch_load { def_file guide_file } {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $def_file
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set file [open $guide_file]
  set count 0
  set net NULL
  foreach line [split [read $file] "\n"] {
    if { $line eq "" } {
      continue
    }
    switch [lindex $line 0] {
      layers {
        lassign $line - min max min_clock max_clock
        $block setMinRoutingLayer $min
        $block setMaxRoutingLayer $max
        $block setMinLayerForClock $min_clock
        $block setMaxLayerForClock $max_clock
      }
      net {
        set net [$block findNet [lindex $line 1]]
        if { $net eq "NULL" } {
          utl::error FLW 973 "guide file names net [lindex $line 1], which the DEF lacks"
        }
      }
      guide {
        lassign $line - layer via x0 y0 x1 y1 congested jumper to_term
        set via_layer [expr {$via eq "-" ? "NULL" : [$tech findLayer $via]}]
        set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer \
                     [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $to_term
        incr count
      }
      default {
        utl::error FLW 974 "guide file line not understood: $line"
      }
    }
  }
  close $file
  utl::info FLW 975 "$count guides read"
  return $block
}

# The routed nets' wires, op by op, and the block vias that they use.
proc stch_wire_dump { block nets_file dump_file } {
  set file [open $nets_file]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set out [open $dump_file w]
  set vias [dict create]
  set unrouted {}
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      lappend unrouted $name
      continue
    }
    puts $out [list net $name]
    puts $out [join [stch_wire_ops $wire vias] "\n"]
    puts $out end
  }
  dict for {name boxes} $vias {
    puts $out [list via $name $boxes]
  }
  close $out
  utl::info FLW 977 "[expr {[llength $names] - [llength $unrouted]}] routed nets written, [dict size $vias] block vias, [llength $unrouted] nets left unrouted[expr {[llength $unrouted] ? ": [join [lrange $unrouted 0 19]]" : ""}]"
  return [llength $unrouted]
}

# ---------------------------------------------------------------------------
# The database's session: the wires back
# ---------------------------------------------------------------------------
proc stch_replay_path { encoder tech rules spec rule_name junctions } {
  set rule ""
  if { $rule_name ne "" } {
    lassign $rule_name name layer_name
    if { ![dict exists $rules $name] } {
      utl::error FLW 978 "rule $name is not in the database"
    }
    set rule [[dict get $rules $name] getLayerRule [$tech findLayer $layer_name]]
  }
  switch [lindex $spec 0] {
    P {
      lassign $spec - layer type
      $encoder newPath [$tech findLayer $layer] $type {*}$rule
    }
    J {
      lassign $spec - junction type
      $encoder newPath [dict get $junctions $junction] $type {*}$rule
    }
    S {
      lassign $spec - junction layer type
      $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type {*}$rule
    }
    V {
      lassign $spec - junction layer type
      $encoder newPathVirtualWire [dict get $junctions $junction] [$tech findLayer $layer] $type {*}$rule
    }
  }
}

proc stch_wire_replay { block dump_file } {
  set tech [ord::get_db_tech]
  set file [open $dump_file]
  set lines [split [read $file] "\n"]
  close $file

  set rules [dict create]
  foreach rule [concat [$tech getNonDefaultRules] [$block getNonDefaultRules]] {
    dict set rules [$rule getName] $rule
  }

  # Block vias: one of the same name and boxes is used as it is, else a
  # new one is made with the boxes.
  set via_map [dict create]
  set made 0
  foreach line $lines {
    if { [lindex $line 0] ne "via" } {
      continue
    }
    lassign $line - name boxes
    set target ""
    set candidate $name
    set suffix 0
    while { 1 } {
      set via [$block findVia $candidate]
      if { $via eq "NULL" } {
        break
      }
      set have {}
      foreach box [$via getBoxes] {
        lappend have [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      if { [lsort $have] eq $boxes } {
        set target $via
        break
      }
      set candidate ${name}_eco[incr suffix]
    }
    if { $target eq "" } {
      set target [odb::dbVia_create $block $candidate]
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        odb::dbBox_create $target [$tech findLayer $layer] $x0 $y0 $x1 $y1
      }
      incr made
    }
    dict set via_map $name $target
  }

  set encoder [odb::dbWireEncoder]
  set used [dict create]
  set nets 0
  set mismatched {}
  set net NULL
  set pending ""
  set rule_name ""
  foreach line $lines {
    if { $line eq "" || [lindex $line 0] eq "via" } {
      continue
    }
    set op [lindex $line 0]
    if { $op eq "R" } {
      set rule_name [lrange $line 1 2]
      lappend expected $line
      continue
    }
    if { $op eq "v" } {
      lappend expected [list v [[dict get $via_map [lindex $line 1]] getName] [lindex $line 2]]
    } elseif { $op ne "net" } {
      lappend expected $line
    }
    if { $pending ne "" } {
      stch_replay_path $encoder $tech $rules $pending $rule_name $junctions
      set pending ""
      set rule_name ""
    }
    switch $op {
      net {
        lassign $line - name
        set expected {}
        set net [$block findNet $name]
        if { $net eq "NULL" } {
          utl::error FLW 979 "wire dump names net $name, which the database lacks"
        }
        if { [$net getWire] ne "NULL" } {
          utl::error FLW 979 "net $name has a wire already"
        }
        set wire [odb::dbWire_create $net]
        $encoder begin $wire
        set junctions [dict create]
      }
      P - J - S - V {
        set pending $line
      }
      p {
        lassign $line - x y id
        dict set junctions $id [$encoder addPoint $x $y]
      }
      q {
        lassign $line - x y ext id
        dict set junctions $id [$encoder addPoint $x $y $ext]
      }
      t {
        lassign $line - name id
        set via [$tech findVia $name]
        if { $via eq "NULL" } {
          utl::error FLW 979 "tech via $name is not in the database"
        }
        dict set junctions $id [$encoder addTechVia $via]
      }
      v {
        lassign $line - name id
        dict set junctions $id [$encoder addVia [dict get $via_map $name]]
      }
      r {
        lassign $line - x0 y0 x1 y1
        $encoder addRect $x0 $y0 $x1 $y1
      }
      i {
        lassign $line - inst mterm
        set iterm [[$block findInst $inst] findITerm $mterm]
        if { $iterm eq "NULL" } {
          utl::error FLW 979 "pin $inst/$mterm is not in the database"
        }
        $encoder addITerm $iterm
      }
      b {
        $encoder addBTerm [$block findBTerm [lindex $line 1]]
      }
      end {
        $encoder end
        incr nets
        set copied [stch_wire_ops [$net getWire] used]
        if { [join $copied "\n"] ne [join [lrange $expected 0 end-1] "\n"] } {
          lappend mismatched [$net getName]
        }
      }
      default {
        utl::error FLW 979 "wire dump line not understood: $line"
      }
    }
  }
  if { [llength $mismatched] > 0 } {
    utl::error FLW 980 "[llength $mismatched] nets differ from the scratch session's wires after the copy: [join [lrange $mismatched 0 19]]"
  }
  utl::info FLW 981 "$nets wires copied back, each read back op by op equal to the scratch session's; $made block vias made"
  return $nets
}
