source flow/common.tcl
set ::clock_tree_built 1
load_stage $flow_dir/5_2_route.odb
source flow/clock_tools.tcl
set_propagated_clock [all_clocks]
set reports $flow_dir/reports

proc extract { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::asap7_dir/rcx_patterns.rules
  write_spef $::flow_dir/$name.spef
  foreach corner { slow fast } {
    read_spef -corner $corner $::flow_dir/$name.spef
  }
}

# Timing on the routed wires, both corners
extract 5_3_eco_before
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "eco: routed worst setup slack %.1f ps, hold %.1f ps" [to_ps $setup_slack] [to_ps $hold_slack]]

if { $setup_slack < 0 || $hold_slack < 0 } {
  # Scan flops may change size here. SDF* is barred only to keep scan cells out of synthesis.
  unset_dont_use [get_lib_cells */SDFH*]

  # Sizing, Vt and pin swaps only: rebuffering needs global routes of every net, which a session
  # that starts from the routed database does not have (RSZ-0074)
  global_route -start_incremental
  repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin 5 -max_buffer_percent 2
  detailed_placement

  # Every signal wire is routed again along the kept guides. Rerouting only the touched nets left
  # the router with broken nets (checkConnectivity).
  foreach net [[block] getNets] {
    if { [$net getSigType] ni { POWER GROUND } && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
  detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 \
    -verbose 1
  if { ![design_is_routed] } {
    error "nets are left unrouted after the ECO"
  }
} else {
  puts "eco: nothing to repair"
}

global_connect
save_stage 5_3_eco
