# Repair after the tree. The constraints are read with clock_tree_built set, so that the port delays
# follow the tree's mean arrival.
source flow/common.tcl
set ::clock_tree_built 1
load_stage $flow_dir/4_3_macro_tree.odb
source flow/clock_tools.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan flops may change size from here on. SDF* is barred only to keep scan cells out of synthesis.
unset_dont_use [get_lib_cells */SDFH*]

repair_timing -setup -repair_tns 100 -setup_margin 10
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
save_stage 4_cts

# Reports
estimate_parasitics -placement
set reports $flow_dir/reports
report_clock_summary $reports/4_cts_clocks.rpt
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $reports/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/4_cts_hold.rpt
file delete $reports/4_cts_summary.rpt
foreach command { {report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min} report_design_area } {
  tee -file $reports/4_cts_summary.rpt -append $command
}
puts [exec cat $reports/4_cts_clocks.rpt $reports/4_cts_summary.rpt]
