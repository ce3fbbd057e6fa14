source flow/common.tcl
load_stage $flow_dir/2_2_power.odb

global_placement -timing_driven -density $::env(PLACE_DENSITY)

global_connect
save_stage 3_1_global_place

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
