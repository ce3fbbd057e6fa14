source flow/common.tcl
set ::clock_tree_built 1
load_stage $flow_dir/5_2_route.odb
source flow/clock_tools.tcl
set_propagated_clock [all_clocks]
set reports $flow_dir/reports

# Timing on the routed wires, both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $flow_dir/5_3_eco_before.spef
foreach corner { slow fast } {
  read_spef -corner $corner $flow_dir/5_3_eco_before.spef
}
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "eco: routed worst setup slack %.1f ps, hold %.1f ps" [to_ps $setup_slack] [to_ps $hold_slack]]

# Scan flops may change size here. SDF* is barred only to keep scan cells out of synthesis.
unset_dont_use [get_lib_cells */SDFH*]

# Clock leaves wider than the limit get their buffer moved to the middle of their registers. The tree
# builder left two leaves of the capture clock gate 51 um wide with the buffer at one end, and their
# far registers saw 121 ps of clock slew at TT against a limit of 60 ps (r10).
set leaf_span_limit 30.0
set moved 0
foreach net [[block] getNets] {
  if { ![string match clknet* [$net getName]] } {
    continue
  }
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      continue
    }
    if { [[$iterm getMTerm] getName] ne "CLK" } {
      set xs {}
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if { $driver eq "" || [llength $xs] < 2 } {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [ord::dbu_to_microns [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]]
  if { $span <= $leaf_span_limit } {
    continue
  }
  set x [expr { ([lindex $xs 0] + [lindex $xs end]) / 2 }]
  set y [expr { ([lindex $ys 0] + [lindex $ys end]) / 2 }]
  $driver setLocation $x $y
  incr moved
  puts [format "eco: %s moved to the middle of its %d registers, %.1f um across" [$driver getName] [llength $xs] $span]
}
puts "eco: $moved clock leaf buffers moved"

# Sizing, Vt and pin swaps only, because rebuffering needs the global routes of every net
# (RSZ-0074). The setup margin covers the 8 ps by which sign-off read this repair's result worse (r09).
global_route -start_incremental

# Slew and capacitance on the extracted wires, which read up to 36% slower than the global-route
# estimate that the earlier repairs used (r10)
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 15 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

global_connect
save_stage 5_3_eco
