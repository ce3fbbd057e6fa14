# Timing view of the final layout in one mode at one corner. One corner a session, because with
# several loaded the fast view gets the slow clock-to-output and hides hold misses at the top.
set flow_dir $::env(FLOW_DIR)
set out_dir $::env(HANDOFF_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set asap7_dir $::env(FLOW_HOME)/platforms/asap7
set ::clock_tree_built 1
file mkdir $out_dir

foreach lib $::env([dict get { SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES } $corner]) {
  read_liberty $lib
}
read_db $flow_dir/6_final.odb
source $asap7_dir/setRC.tcl
# Parasitics before the constraints, as sign-off reads them, so that at_mean_arrival picks its
# reference registers on the extracted wires
read_spef $flow_dir/6_final.spef
read_sdc constraints/merganser_oeq_$mode.sdc
set_propagated_clock [all_clocks]

# The constraints as plain SDC, for the integrator's timer
if { $corner eq "SS" } {
  set sdc_file $out_dir/merganser_oeq_$mode.sdc
  write_sdc -no_timestamp $sdc_file

  # write_sdc lists the macro derates in the order of its library cell table, which changes from one
  # session to the next, so they are put in order of cell name and then of their text
  set in [open $sdc_file]
  set lines [split [read -nonewline $in] \n]
  close $in
  set derates [lsearch -all -regexp $lines {^set_timing_derate .*\[get_lib_cells }]
  set first [lindex $derates 0]
  set last [lindex $derates end]
  if { [llength $derates] != $last - $first + 1 } {
    error "handoff: the macro derates of $sdc_file are not one block"
  }
  set keyed {}
  foreach line [lrange $lines $first $last] {
    regexp {get_lib_cells \{?([^\}\]]+)} $line -> cell
    lappend keyed [list $cell $line]
  }
  set sorted {}
  foreach pair [lsort -index 0 [lsort -index 1 $keyed]] {
    lappend sorted [lindex $pair 1]
  }
  set out [open $sdc_file w]
  puts $out [join [lreplace $lines $first $last {*}$sorted] \n]
  close $out
}

# The model starts at the pins. A driving cell on the inputs would be counted into every arc, and
# the top adds its own driver, so the cell is taken off. The arcs have no input slew axis, so each
# input gets the transition that gives its loads the slew that the SDC's driver gives them in the
# block, or the clock tree would be timed faster than in the block. A transition set at the pin is
# degraded along the port wire as if from an ideal source, so it is found by iteration at the loads
# (on clk_scan at SS, 46.8 ps at the pin would give 74.3 ps at the first buffer, where the driver
# gives 57.1 ps). write_sdc crashes on a port left without its cell, which is why the SDC view is
# written above.
set sides { max rise max fall min rise min fall }
set block [ord::get_db_block]
foreach port [all_inputs] {
  set name [get_full_name $port]
  set net [[$block findBTerm $name] getNet]
  set loads [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
  if { [llength $loads] != [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]] } {
    error "handoff: the loads of $name were not all found"
  }
  dict set port_loads $name $loads
}
proc load_slews { port sides } {
  set loads [dict get $::port_loads [get_full_name $port]]
  set slews {}
  foreach { side edge } $sides {
    set worst 0.0
    foreach load $loads {
      set worst [expr { max($worst, [get_property $load slew_${side}_$edge]) }]
    }
    lappend slews $worst
  }
  return $slews
}

set targets {}
set pin_slews {}
foreach port [all_inputs] {
  dict set targets [get_full_name $port] [load_slews $port $sides]
  set slews {}
  foreach { side edge } $sides {
    lappend slews [get_property $port slew_${side}_$edge]
  }
  dict set pin_slews [get_full_name $port] $slews
}
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}

# write_timing_model sets the output loads aside, but the wires reduced while read_sdc timed the block
# keep the SDC's 4 fF, and the model's tables add the load again. Reading the parasitics once more
# drops those reductions, and the input wires are then reduced without the driver.
read_spef $flow_dir/6_final.spef

# set_drive 0 would take the slew back to 0 ps
for { set pass 1 } { $pass <= 8 } { incr pass } {
  foreach port [all_inputs] {
    foreach { side edge } $sides slew [dict get $pin_slews [get_full_name $port]] {
      set_input_transition -$side -$edge $slew $port
    }
  }

  set misses {}
  set worst_error 0.0
  set worst_port ""
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set port_misses {}
    foreach target [dict get $targets $name] found [load_slews $port $sides] {
      set miss [expr { $target - $found }]
      lappend port_misses $miss
      if { abs($miss) > $worst_error } {
        set worst_error [expr { abs($miss) }]
        set worst_port $name
      }
    }
    dict set misses $name $port_misses
  }
  puts "handoff: input slew pass $pass, worst load slew error [format %.3f $worst_error] ps at $worst_port"
  if { $worst_error < 0.05 } {
    break
  }

  # The wire adds about as much to a slower ramp, so the miss is added to the pin's transition
  dict for { name port_misses } $misses {
    set slews {}
    foreach slew [dict get $pin_slews $name] miss $port_misses {
      lappend slews [expr { max(0.0, $slew + $miss) }]
    }
    dict set pin_slews $name $slews
  }
}
if { $worst_error >= 0.5 } {
  error "handoff: the input transitions do not reproduce the block's load slews ($worst_error ps at $worst_port)"
}
foreach port { clk_obs_a clk_obs_b clk_tx clk_fab clk_scan } {
  puts "handoff: $port transition [dict get $pin_slews $port], load slew [dict get $targets $port]"
}

# The model writer finds no arcs behind a generated clock, so core is taken off and its master
# reaches the core registers through the rate mux, which the mode's case analysis sets
set generated [get_clocks -quiet core]
if { [llength $generated] } {
  delete_generated_clock $generated
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name merganser_oeq_${mode}_$corner -cell_name merganser_oeq \
  $out_dir/merganser_oeq_${mode}_$corner.lib
