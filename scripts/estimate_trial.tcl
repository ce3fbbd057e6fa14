# Worst setup at SS on a routed database, with the parasitics that the global route estimates, scaled
# by layer class, or with an extraction (runs/r20_estimate_trial.rst).
#   TRIAL_DB      routed database with its global routes
#   TRIAL_SPEF    an extraction to read instead of the estimate (optional)
#   TRIAL_SCALE   "signal_r signal_c clock_r clock_c", factors on the platform's layer and wire values
source flow/common.tcl
set ::clock_tree_built 1
load_stage $::env(TRIAL_DB) 0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if { [info exists ::env(TRIAL_SPEF)] && $::env(TRIAL_SPEF) ne "" } {
  foreach corner { slow fast } {
    read_spef -corner $corner $::env(TRIAL_SPEF)
  }
  set label "extracted"
} else {
  lassign $::env(TRIAL_SCALE) signal_r signal_c clock_r clock_c
  # The platform's values (setRC.tcl), scaled: the layers serve the signal estimate, and the clock
  # wires take set_wire_rc -clock
  set in [open $asap7_dir/setRC.tcl]
  while { [gets $in line] >= 0 } {
    if { [regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer r c] } {
      set_layer_rc -layer $layer -resistance [expr { $r * $signal_r }] -capacitance [expr { $c * $signal_c }]
    } elseif { [regexp {^set_wire_rc -clock -resistance (\S+) -capacitance (\S+)} $line -> r c] } {
      set_wire_rc -clock -resistance [expr { $r * $clock_r }] -capacitance [expr { $c * $clock_c }]
    }
  }
  close $in
  estimate_parasitics -global_routing
  set label "estimate scaled by $::env(TRIAL_SCALE)"
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts [format "trial: %s: worst setup %.1f ps, TNS %.1f ps, hold %.1f ps" $label \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
# The worst path, or the path to TRIAL_TO, with each net's capacitance and each pin's slew
set to [expr { [info exists ::env(TRIAL_TO)] && $::env(TRIAL_TO) ne "" ? [list -to [get_pins $::env(TRIAL_TO)]] : {} }]
report_checks -path_delay max -scenes slow {*}$to -fields {capacitance slew fanout} -digits 1
