# Functional hold at the fast corner, with that corner alone loaded. With the slow corner loaded too,
# the generated core clock's latency mixes the corners: the ECO's two-corner session read the capture
# RAMs' data inputs 20 ps better than a fast-only session and than sign-off, and a clean rebuild missed
# hold there by 14.2 ps at FF (r15). Setup at the slow corner is not seen here; the hold buffers sit on
# paths into registers and macros, and the Vt stage after the reroute repairs setup again.
source flow/common.tcl
set ::clock_tree_built 1
define_corners fast
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $flow_dir/5_3_eco.odb
source $asap7_dir/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_LIST)
source flow/clock_tools.tcl
set reports $flow_dir/reports

# Parasitics before the constraints, as sign-off reads them (flow/eco.tcl)
extract_routed $flow_dir/5_3_hold_before.spef
read_spef $flow_dir/5_3_hold_before.spef
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts [format "hold: worst hold slack %.1f ps at the fast corner" [to_ps [sta::worst_slack_cmd min]]]

# The margin covers the reroute, which moves every wire after this stage
global_route -start_incremental
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_3_hold_congestion.rpt
puts [format "hold: worst hold slack %.1f ps after the repair" [to_ps [sta::worst_slack_cmd min]]]

global_connect
save_stage 5_3_hold
