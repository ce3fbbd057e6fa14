source flow/common.tcl
load_stage $flow_dir/3_1_global_place.odb
estimate_parasitics -placement

# Port buffers, then slew, capacitance and fanout. The margins cover the extracted wires, on which
# nets repaired to the limit here read up to 13% slower (r09).
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design -slew_margin 20 -cap_margin 20

# Setup at both corners, with Vt swaps allowed
repair_timing -setup -repair_tns 100

global_connect
save_stage 3_2_repair

report_worst_slack -max
report_tns -max
report_worst_slack -min
