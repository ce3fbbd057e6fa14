source flow/common.tcl
set ::clock_tree_built 1
load_stage $flow_dir/5_2_route.odb 0
source flow/clock_tools.tcl
set reports $flow_dir/reports

# Timing on the routed wires, both corners. The constraints are read after the parasitics, as
# sign-off reads them, so that at_mean_arrival picks its reference registers on the extracted wires.
extract_routed $flow_dir/5_3_eco_before.spef
foreach corner { slow fast } {
  read_spef -corner $corner $flow_dir/5_3_eco_before.spef
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "eco: routed worst setup slack %.1f ps, hold %.1f ps" [to_ps $setup_slack] [to_ps $hold_slack]]

# Scan flops may change size here. SDF* is barred only to keep scan cells out of synthesis.
unset_dont_use [get_lib_cells */SDFH*]

# A clock leaf buffer whose farthest register lies more than 30 um away is moved to the middle of its
# registers. The tree builder put the buffers of two capture leaves 50 um from their registers, which
# then saw 121 ps of clock slew at TT against a limit of 60 ps (r10). Dummy loads stay where they are.
set leaf_reach_limit 30.0
set moved 0
foreach net [[block] getNets] {
  if { ![string match clknet* [$net getName]] } {
    continue
  }
  set driver ""
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      set driver $inst
    } elseif { [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    } elseif { ![string match clkload* [$inst getName]] } {
      set leaf 0
    }
  }
  if { !$leaf || $driver eq "" || [llength $xs] == 0 } {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set reach 0
  foreach x $xs y $ys {
    set reach [expr { max($reach, abs($x - $driver_x) + abs($y - $driver_y)) }]
  }
  set reach [ord::dbu_to_microns $reach]
  if { $reach <= $leaf_reach_limit } {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  $driver setLocation [expr { ([lindex $xs 0] + [lindex $xs end]) / 2 }] [expr { ([lindex $ys 0] + [lindex $ys end]) / 2 }]
  incr moved
  puts [format "eco: %s moved to the middle of its %d registers, the farthest %.1f um away" \
    [$driver getName] [llength $xs] $reach]
}
puts "eco: $moved clock leaf buffers moved"

# Hold is repaired in the next stage, with the fast corner alone (flow/hold_fast.tcl).

# Sizing, Vt and pin swaps only, because rebuffering needs the global routes of every net
# (RSZ-0074). The setup margin covers the 8 ps by which sign-off read this repair's result worse (r09).
global_route -start_incremental

# One tie cell for each load. A TIEHI cell shared by 33 FIR inputs made a constant net across the FIR
# with 434 ps of slew (r11).
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L

# Slew and capacitance on the extracted wires, which read up to 36% slower than the global-route
# estimate that the earlier repairs used (r10). The margin covers the reroute after this stage: with
# 10%, three tx_out_data nets of 70 to 100 um were left under the margin here and came out of the
# reroute 3 to 5% over the 320 ps limit (r12).
repair_design -slew_margin 20 -cap_margin 20

# repair_design judges slew on its own wire estimate, not on the extracted wires read here (EST-0027),
# and left two tx_out_data nets of 60 to 100 um at 330 ps on their extracted wires (r13). Every net
# whose extracted slew at a load is still within 20% of the limit gets a buffer halfway between its
# driver and those loads.
set slew_limit 320.0
set_max_transition [expr { 0.8 * $slew_limit }] [current_design]
with_output_to_variable slew_report { report_check_types -max_slew -violators }
set_max_transition $slew_limit [current_design]
set slow_loads {}
foreach line [split $slew_report "\n"] {
  if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 || [get_property $pin direction] ne "input" } {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if { [llength $driver] != 1 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" } {
    continue
  }
  dict lappend slow_loads [get_full_name $net] $pin
}
set split 0
dict for { net loads } $slow_loads {
  set driver [get_pins -of_objects [get_nets $net] -filter "direction==output"]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set load_x 0
  set load_y 0
  foreach load $loads {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    set load_x [expr { $load_x + $x / double([llength $loads]) }]
    set load_y [expr { $load_y + $y / double([llength $loads]) }]
  }
  set x [ord::dbu_to_microns [expr { round(($driver_x + $load_x) / 2) }]]
  set y [ord::dbu_to_microns [expr { round(($driver_y + $load_y) / 2) }]]
  set net_args [expr { [llength $loads] > 1 ? [list -net [get_nets $net]] : {} }]
  sort_loads_of [insert_buffer {*}$net_args -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
    -location [list $x $y] -buffer_name slew_split_$split -net_name slew_split_net_$split]
  incr split
}
puts "eco: $split nets with slow loads on their extracted wires split by a buffer"
repair_timing -setup -repair_tns 100 -setup_margin 15 -skip_buffering -skip_gate_cloning -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

global_connect
save_stage 5_3_eco
