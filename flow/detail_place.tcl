source flow/common.tcl
load_stage $flow_dir/3_2_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
save_stage 3_place

# Reports
estimate_parasitics -placement
set reports $flow_dir/reports
file mkdir $reports
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $reports/3_place_setup.rpt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 5 > $reports/3_place_hold.rpt
file delete $reports/3_place_summary.rpt
foreach command { {report_worst_slack -max} {report_tns -max} {report_worst_slack -min} report_design_area } {
  tee -file $reports/3_place_summary.rpt -append $command
}

# Vt mix of the standard cells, taps aside
set vt_counts {}
set cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if { [regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt] && [$master getType] eq "CORE" } {
    dict incr vt_counts $vt
    incr cells
  }
}
set summary [open $reports/3_place_summary.rpt a]
dict for {vt count} $vt_counts {
  puts $summary [format "Vt %-3s %7d cells %5.1f%%" $vt $count [expr { 100.0 * $count / $cells }]]
}
close $summary
puts [exec cat $reports/3_place_summary.rpt]
