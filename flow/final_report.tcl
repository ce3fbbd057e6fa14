# Final timing of one mode (REPORT_MODE) at one corner (REPORT_CORNER: SS, TT or FF) on the final
# database and its extraction, in a session set up as sign-off sets up its own (flow/closure_lib.tcl):
# one corner, the parasitics before the mode's constraints, clocks propagated. The flow's earlier
# report timed the flow's own constraints with both scan and functional clocks, and so timed the scan
# ports against a core register where sign-off uses clk_scan.
source flow/closure_lib.tcl
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
open_view $mode $corner $flow_dir/6_final.odb $flow_dir/6_final.spef
source flow/clock_tools.tcl
set reports $flow_dir/reports
set name $reports/6_final_${mode}_$corner

report_checks -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > ${name}_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > ${name}_hold.rpt

# The worst slack at every endpoint, for the comparison with sign-off (scripts/correlate.py)
set out [open ${name}_endpoints.tsv w]
puts $out "side\tendpoint\tslack_ps"
foreach side { max min } {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    puts $out "$side\t[get_full_name [$end pin]]\t[format %.3f [to_ps [$end slack]]]"
  }
}
close $out

# The register that at_mean_arrival took for each clock's port delays
set out [open ${name}_references.tsv w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $out "$clock\t$pin"
}
close $out

set summary ${name}_summary.rpt
file delete $summary
foreach command { {report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min}
                  {report_check_types -max_slew -max_capacitance -max_fanout -violators} } {
  tee -file $summary -append $command
}
# Latency and skew of every tree through clk_scan, and the macro clock pins. The functional trees'
# latencies per mode and corner are the own check's (scripts/clock_tree.tcl).
if { $mode eq "shift" } {
  report_clock_summary ${name}_clocks.rpt
}
puts [exec cat $summary]

# Cells by kind and Vt, taps and fill aside, once
if { $mode eq "wide" && $corner eq "SS" } {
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
    set cell_name [$master getName]
    if { [string match clkbuf* [$inst getName]] || [string match clk_*delay* [$inst getName]] } {
      dict incr kinds clock_buffer
    } elseif { [regexp {^(SDF|DFF)} $cell_name] } {
      dict incr kinds register
    } elseif { [string match hold* [$inst getName]] } {
      dict incr kinds hold_buffer
    } else {
      dict incr kinds logic
    }
  }
  set out [open $reports/6_final_cells.rpt w]
  puts $out "cells $cells (taps and fill aside)"
  dict for {kind count} $kinds {
    puts $out [format "  %-14s %7d" $kind $count]
  }
  dict for {vt count} $vt_counts {
    puts $out [format "Vt %-3s %7d cells %5.1f%%" $vt $count [expr { 100.0 * $count / $cells }]]
  }
  close $out
  puts [exec cat $reports/6_final_cells.rpt]
}
