# Final timing at one corner (REPORT_CORNER), on extracted parasitics. One corner a session, because
# with both loaded a generated clock's latency mixes them.
source flow/common.tcl
set corner $::env(REPORT_CORNER)
set ::clock_tree_built 1

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $flow_dir/6_final.odb
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/clock_tools.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $flow_dir/6_final_$corner.spef
read_spef $flow_dir/6_final_$corner.spef

set reports $flow_dir/reports
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $reports/6_final_${corner}_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/6_final_${corner}_hold.rpt
report_clock_summary $reports/6_final_${corner}_clocks.rpt

set summary $reports/6_final_${corner}_summary.rpt
file delete $summary
foreach command { {report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min}
                  {report_check_types -max_slew -max_capacitance -max_fanout -violators} report_design_area } {
  tee -file $summary -append $command
}

# Cells by kind and Vt, taps and fill aside
set vt_counts {}
set kinds {}
set cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    dict incr kinds macro
    continue
  }
  if { [$master getType] ne "CORE" } {
    dict incr kinds [string tolower [$master getType]]
    continue
  }
  incr cells
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
  dict incr vt_counts $vt
  set name [$master getName]
  if { [string match clkbuf* [$inst getName]] || [string match clk_*delay* [$inst getName]] } {
    dict incr kinds clock_buffer
  } elseif { [regexp {^(SDF|DFF)} $name] } {
    dict incr kinds register
  } elseif { [string match hold* [$inst getName]] } {
    dict incr kinds hold_buffer
  } else {
    dict incr kinds logic
  }
}
set out [open $summary a]
puts $out "cells $cells (taps and fill aside)"
dict for {kind count} $kinds {
  puts $out [format "  %-14s %7d" $kind $count]
}
dict for {vt count} $vt_counts {
  puts $out [format "Vt %-3s %7d cells %5.1f%%" $vt $count [expr { 100.0 * $count / $cells }]]
}
close $out
puts [exec cat $summary $reports/6_final_${corner}_clocks.rpt]
