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
  write_sdc -no_timestamp $out_dir/merganser_oeq_$mode.sdc
}

# The model starts at the pins. A driving cell on the inputs would be counted into every arc, and
# the top adds its own driver, so the cell is taken off. The arcs have no input slew axis, so each
# input keeps the slew that the SDC's driver gives at the pin (35 ps on clk_obs_a at SS), or the
# clock tree would be timed faster than in the block. write_sdc crashes on a port left without its
# cell, which is why the SDC view is written above.
set pin_slews {}
foreach port [all_inputs] {
  foreach side { max min } {
    foreach edge { rise fall } {
      lappend pin_slews $port $side $edge [get_property $port slew_${side}_$edge]
    }
  }
}
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
# set_drive 0 would take the slew back to 0 ps
foreach { port side edge slew } $pin_slews {
  set_input_transition -$side -$edge $slew $port
}

# write_timing_model sets the output loads aside, but the wires reduced while read_sdc timed the block
# keep the SDC's 4 fF, and the model's tables add the load again. Reading the parasitics once more
# drops those reductions.
read_spef $flow_dir/6_final.spef

# The model writer finds no arcs behind a generated clock, so core is taken off and its master
# reaches the core registers through the rate mux, which the mode's case analysis sets
set generated [get_clocks -quiet core]
if { [llength $generated] } {
  delete_generated_clock $generated
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name merganser_oeq_${mode}_$corner -cell_name merganser_oeq \
  $out_dir/merganser_oeq_${mode}_$corner.lib
