source flow/common.tcl
set ::clock_tree_built 1
load_stage $flow_dir/4_cts.odb
set_propagated_clock [all_clocks]

# Layers and capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M3 $::env(ROUTING_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(UPPER_LAYER_ADJUSTMENT)

pin_access
set reports $flow_dir/reports
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Repair on global-route parasitics, then route the nets that moved. The setup margin covers the
# difference to extracted parasitics, which was up to 60 ps on the long enable nets of the captures.
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells */SDFH*]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -setup_margin 30
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
detailed_placement

# The whole design is routed again. After 319 slew and 85 hold buffers the incremental route left
# 180 overflows around the middle capture channel, where the first route had just converged (r10).
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion_repair.rpt -verbose

check_placement -verbose
global_connect
save_stage 5_1_grt

# Reports
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/5_1_grt_hold.rpt
file delete $reports/5_1_grt_summary.rpt
foreach command { {report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min} report_design_area } {
  tee -file $reports/5_1_grt_summary.rpt -append $command
}
puts [exec cat $reports/5_1_grt_summary.rpt]
