# Hold in scan shift. The flow's constraints time the functional mode only, and in shift the tx and
# core registers meet on one clock, and the functional inputs keep no 30 ps of hold.
source flow/common.tcl
set ::clock_tree_built 1
load_stage $flow_dir/5_3_hold.odb 0
source flow/clock_tools.tcl
set reports $flow_dir/reports

# Parasitics before the constraints, as sign-off reads them (flow/eco.tcl)
extract_routed $flow_dir/5_4_shift_before.spef
foreach corner { slow fast } {
  read_spef -corner $corner $flow_dir/5_4_shift_before.spef
}
read_sdc constraints/merganser_oeq_shift.sdc
set_propagated_clock [all_clocks]
puts [format "shift: worst hold slack %.1f ps" [to_ps [sta::worst_slack_cmd min]]]

# The margin covers the reroute after this stage, which took the obs_data inputs from the 5 ps
# repaired here to +2.6 ps at sign-off (r17)
global_route -start_incremental
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_4_shift_congestion.rpt

global_connect
save_stage 5_4_shift
