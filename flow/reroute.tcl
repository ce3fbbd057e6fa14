# Detailed route of the repaired database. Every signal wire is routed again along the kept guides,
# because rerouting only the touched nets left the router with broken nets (checkConnectivity).
source flow/common.tcl
set ::clock_tree_built 1
load_stage $flow_dir/5_4_shift.odb
set_propagated_clock [all_clocks]
set reports $flow_dir/reports

# Setup once more, by sizing only, because the hold repair in shift can lengthen a functional path
# that the ECO's setup repair had already closed (fab_out_ready, -19.2 ps in r11)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $flow_dir/5_5_reroute_before.spef
foreach corner { slow fast } {
  read_spef -corner $corner $flow_dir/5_5_reroute_before.spef
}
puts [format "reroute: setup slack %.1f ps before the last sizing" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
unset_dont_use [get_lib_cells */SDFH*]
global_route -start_incremental
repair_timing -setup -repair_tns 100 -setup_margin 15 -skip_buffering -skip_gate_cloning -skip_buffer_removal
detailed_placement

foreach net [[block] getNets] {
  if { [$net getSigType] ni { POWER GROUND } && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/5_5_reroute_congestion.rpt
detailed_route -output_drc $reports/5_5_reroute_drc.rpt -droute_end_iter 64 -verbose 1
if { ![design_is_routed] } {
  error "nets are left unrouted after the ECO"
}

global_connect
save_stage 5_5_reroute
