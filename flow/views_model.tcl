# ===========================================================================
# views_model.tcl : Liberty timing model at one corner
# ===========================================================================

suppress_message STA 1212
foreach lib $::env(STCH_LIBS) {
  read_liberty $lib
}
read_db $::env(STCH_DB)
read_spef $::env(STCH_SPEF)

report_parasitic_annotation

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The port budgets count from the built tree.
set ::clock_tree_built 1
source $::env(STCH_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------
# write_timing_model leaves out the derates and the clock uncertainty, so
# the chip's timer must apply its own to the model.
set top [[ord::get_db_block] getName]
write_timing_model -library_name $::env(STCH_LIBRARY) -cell_name $top $::env(STCH_LIBERTY)

# ---------------------------------------------------------------------------
# Output arcs
# ---------------------------------------------------------------------------
# write_timing_model builds an output table from the port's driver cell
# and leaves out the wire to the port, which moved clock-to-output by up to
# 92 ps at SS on long scan outputs.  Each output table is therefore shifted
# to pass through this session's own arrival at the port at the
# constraints' load, without derates like the rest of the model.  A Liberty
# arc holds one delay for setup and hold alike, so the SS model takes the
# latest clock-to-output and the FF model, which serves the chip's hold
# check, the earliest.  The reset-to-output arcs take the latest at both.
unset_timing_derate
set side $::env(STCH_OUTPUT_SIDE)
set load [expr {[sta::port_ext_pin_cap [lindex [all_outputs] 0] max] * 1e15}]

# The inputs of direct paths start on a clock of their own, which keeps
# them out of the clock-to-output arrivals.
create_clock -name views_launch -period 1000

proc arrival { from to edge side } {
  set worst ""
  foreach end [find_timing_paths -from $from -${edge}_to [get_ports $to] -path_delay $side -unconstrained \
                 -group_path_count 1 -endpoint_path_count 1] {
    set time [expr {[$end data_arrival_time] * 1e12}]
    if { $worst eq "" || ($side eq "max" && $time > $worst) || ($side eq "min" && $time < $worst) } {
      set worst $time
    }
  }
  return $worst
}

proc at_load { index values load } {
  set slot 1
  while { $slot < [llength $index] - 1 && [lindex $index $slot] < $load } {
    incr slot
  }
  set x0 [lindex $index [expr {$slot - 1}]]
  set x1 [lindex $index $slot]
  set y0 [lindex $values [expr {$slot - 1}]]
  set y1 [lindex $values $slot]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set file [open $::env(STCH_LIBERTY)]
set lines [split [read $file] \n]
close $file

set pin ""
set related ""
set type ""
set table ""
set shifted 0
set largest 0.0
for { set number 0 } { $number < [llength $lines] } { incr number } {
  set line [lindex $lines $number]
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line] } {
    set related ""
    set type ""
  }
  regexp {^\s*related_pin : "([^"]+)"} $line -> related
  regexp {^\s*timing_type : (\w+)} $line -> type
  regexp {^\s*(\w+)\((template_\d+|scalar)\)} $line -> table
  regexp {^\s*index_1\("([^"]+)"\)} $line -> index
  if { ![regexp {^(\s*)values\("([^"]+)"\)} $line -> indent values]
       || $type ni { rising_edge combinational } || $table ni { cell_rise cell_fall } } {
    continue
  }

  set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
  if { $type eq "rising_edge" } {
    set time [arrival [get_clocks $related] $pin $edge $side]
  } else {
    if { ![info exists launched($related)] } {
      set_input_delay 0 -clock views_launch [get_ports $related]
      set launched($related) 1
    }
    set time [arrival [get_ports $related] $pin $edge max]
  }
  if { $time eq "" } {
    error "no $edge path from $related to $pin for its $type arc"
  }
  set index [split [string map { " " "" } $index] ,]
  set values [split [string map { " " "" } $values] ,]
  set shift [expr {$time - [at_load $index $values $load]}]
  set values [lmap value $values { format %.5f [expr {$value + $shift}] }]
  lset lines $number "${indent}values(\"[join $values ,]\");"
  incr shifted
  if { abs($shift) > abs($largest) } {
    set largest $shift
  }
}

set file [open $::env(STCH_LIBERTY) w]
puts -nonewline $file [join $lines \n]
close $file
puts [format "views_model: %d output tables shifted to the %s arrival at %.2f fF, largest shift %+.2f ps" \
  $shifted $side $load $largest]
