# ===========================================================================
# views_check.tcl : flat port timing of the hand-off netlist at one corner
# ===========================================================================

set top    $::env(STCH_TOP)
set views  $::env(STCH_VIEWS)
set corner $::env(STCH_CORNER)

proc ps { seconds } {
  format %.3f [expr {$seconds * 1e12}]
}

# ---------------------------------------------------------------------------
# Netlist and parasitics
# ---------------------------------------------------------------------------
suppress_msg 1212
foreach lib $::env(STCH_LIBS) {
  read_liberty $lib
}
read_verilog $views/$top.v
link_design $top
read_spef $::env(STCH_SPEF)

# A driver without parasitics is allowed only where nothing loads its net
# (tie cells, the tree's dummy loads, an unread input port).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set loaded {}
set unloaded 0
foreach line [split $annotation \n] {
  if { ![regexp {^ (\S+)$} $line -> name] } {
    continue
  }
  if { [string first / $name] < 0 } {
    set net [get_nets -quiet $name]
  } else {
    set net [[sta::find_pin $name] net]
  }
  if { $net eq "" || $net eq "NULL" } {
    incr unloaded
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if { [llength $loads] > 0 } {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
puts "views_check: $corner parasitics, $unloaded unannotated drivers without loads"
if { [llength $loaded] > 0 } {
  error "[llength $loaded] loaded nets have no parasitics in the hand-off SPEF: [lrange $loaded 0 9]"
}

# ---------------------------------------------------------------------------
# Arcs of the timing model
# ---------------------------------------------------------------------------
read_liberty $views/${top}_$corner.lib
set cell [get_lib_cells ${top}_$corner/$top]
foreach port [get_ports *] {
  if { [$cell find_liberty_port [get_name $port]] eq "NULL" } {
    error "${top}_$corner.lib has no pin [get_name $port]"
  }
}

set checks {}
set outputs {}
set paths {}
set trees {}
foreach arcs [$cell timing_arc_sets] {
  set to [[$arcs to] name]
  switch -- [$arcs role] {
    setup -
    hold {
      dict set checks [[$arcs from] name] $to 1
    }
    "Reg Clk to Q" {
      dict lappend outputs $to [[$arcs from] name]
    }
    combinational {
      lappend paths [list [[$arcs from] name] $to]
    }
    "min clock tree path" -
    "max clock tree path" {
      dict set trees $to 1
    }
    default {
      error "${top}_$corner.lib: arc [$arcs full_name] of role [$arcs role] is not checked"
    }
  }
}
puts [format "views_check: %s.lib holds %d ports and %d arc sets" \
  ${top}_$corner [llength [get_ports *]] [llength [$cell timing_arc_sets]]]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The model is written without derates and clock uncertainty, and takes
# the port delays as its own variables, so the flat timing drops them too.
set file [open $::env(STCH_SDC)]
set constraints {}
foreach line [split [read $file] \n] {
  if { ![regexp {^\s*set_(input|output)_delay|at_mean_arrival} $line] } {
    lappend constraints $line
  }
}
close $file
eval [join $constraints \n]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set_propagated_clock [all_clocks]

dict for { port clocks } $outputs {
  set option {}
  foreach clock $clocks {
    set_output_delay 0 -clock $clock {*}$option [get_ports $port]
    set option -add_delay
  }
}

# ---------------------------------------------------------------------------
# Flat timing at the ports
# ---------------------------------------------------------------------------
set result [open $::env(STCH_FLAT) w]

# Every output carries the load of the constraints, at which the model's
# tables are read.
set loads [lsort -unique [lmap port [all_outputs] { sta::port_ext_pin_cap $port max }]]
if { [llength $loads] != 1 } {
  error "the outputs carry [llength $loads] different loads"
}
puts $result "load [format %.3f [expr {[lindex $loads 0] * 1e15}]]"

# The largest constraint of one edge at a port against the registers of
# one clock.  Every endpoint is visited, because under a set_max_delay (the
# resets) the worst slack need not be the largest constraint.  Paths to
# outputs are the model's direct arcs and are timed below.
proc port_check { port clock edge side } {
  set worst ""
  set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    if { [$end target_clk] ne [lindex [get_clocks $clock] 0] || [[$end pin] is_top_level_port] } {
      continue
    }
    set arrival [$end data_arrival_time]
    set latency [$end target_clk_delay]
    if { $side eq "max" } {
      set value [expr {$arrival + [$end margin] - $latency}]
    } else {
      set value [expr {$latency + [$end margin] - $arrival}]
    }
    if { $worst eq "" || $value > $worst } {
      set worst $value
    }
  }
  return $worst
}

proc port_arrival { from to edge side } {
  set ends [find_timing_paths -from $from -${edge}_to [get_ports $to] -path_delay $side -unconstrained \
    -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    set arrival [$end data_arrival_time]
    if { $worst eq "" || ($side eq "max" && $arrival > $worst) || ($side eq "min" && $arrival < $worst) } {
      set worst $arrival
    }
  }
  return $worst
}

proc record { words value } {
  if { $value eq "" } {
    puts $::result "[join $words] none"
  } else {
    puts $::result "[join $words] [ps $value]"
  }
}

# Clock to output, while no input has a delay, so that every path to an
# output starts at a register
dict for { port clocks } $outputs {
  foreach clock $clocks {
    foreach edge { rise fall } {
      foreach side { max min } {
        record [list clock_to_output $port $clock $edge $side] \
          [port_arrival [get_clocks $clock] $port $edge $side]
      }
    }
  }
}

# Inputs against each clock in turn, so that a port's paths start from the
# clock of the check alone
dict for { clock ports } $checks {
  set inputs [get_ports [dict keys $ports]]
  set_input_delay 0 -clock $clock $inputs
  foreach port [dict keys $ports] {
    foreach edge { rise fall } {
      record [list setup $port $clock $edge] [port_check $port $clock $edge max]
      record [list hold $port $clock $edge] [port_check $port $clock $edge min]
    }
  }
  unset_input_delay -clock $clock $inputs
}

# Direct paths from inputs to outputs
set clock [lindex [all_clocks] 0]
foreach path $paths {
  lassign $path from to
  set_input_delay 0 -clock $clock [get_ports $from]
  foreach edge { rise fall } {
    record [list combinational $to $from $edge max] [port_arrival [get_ports $from] $to $edge max]
  }
  unset_input_delay -clock $clock [get_ports $from]
}

# Clock insertion at the registers, for the model's clock tree arcs, from
# the edge at the clock port
foreach clock [dict keys $trees] {
  set pins [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"]
  set edges [[lindex [get_clocks $clock] 0] waveform]
  foreach edge { rise fall } time $edges {
    set early ""
    set late ""
    foreach pin $pins {
      set arrival [get_property $pin arrival_min_$edge]
      if { $arrival ne "" && ($early eq "" || $arrival < $early) } {
        set early $arrival
      }
      set arrival [get_property $pin arrival_max_$edge]
      if { $arrival ne "" && ($late eq "" || $arrival > $late) } {
        set late $arrival
      }
    }
    puts $result "insertion $clock $edge min [ps [expr {$early * 1e-12 - $time}]]"
    puts $result "insertion $clock $edge max [ps [expr {$late * 1e-12 - $time}]]"
  }
}
close $result
puts "views_check: $corner flat timing written"
