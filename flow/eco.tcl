source flow/common.tcl
set ::clock_tree_built 1
load_stage $flow_dir/5_2_route.odb
source flow/clock_tools.tcl
set_propagated_clock [all_clocks]
set reports $flow_dir/reports

# Timing on the routed wires, both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $flow_dir/5_3_eco_before.spef
foreach corner { slow fast } {
  read_spef -corner $corner $flow_dir/5_3_eco_before.spef
}
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "eco: routed worst setup slack %.1f ps, hold %.1f ps" [to_ps $setup_slack] [to_ps $hold_slack]]

# Scan flops may change size here. SDF* is barred only to keep scan cells out of synthesis.
unset_dont_use [get_lib_cells */SDFH*]

# Sizing, Vt and pin swaps only, because rebuffering needs the global routes of every net
# (RSZ-0074). The setup margin covers the 8 ps by which sign-off read this repair's result worse (r09).
global_route -start_incremental
repair_timing -setup -repair_tns 100 -setup_margin 15 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

global_connect
save_stage 5_3_eco
