source flow/common.tcl
set ::clock_tree_built 1
load_stage $flow_dir/5_1_grt.odb
set_propagated_clock [all_clocks]
if { ![grt::have_routes] } {
  error "5_1_grt.odb has no global routes"
}

set reports $flow_dir/reports
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# ASAP7's technology LEF has no antenna rules, so this reports nothing to repair
check_antennas -report_file $reports/5_2_route_antennas.rpt

if { ![design_is_routed] } {
  error "nets are left unrouted"
}
save_stage 5_2_route
