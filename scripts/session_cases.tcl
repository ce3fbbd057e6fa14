# Reduced cases for the differences between the flow's timing sessions and sign-off's
# (runs/r18_correlation.rst). One mode and one layout, timed in one of three arrangements:
#   CASE=signoff     the fast corner alone, the parasitics read before the constraints (as sign-off)
#   CASE=two_corner  the slow and fast corners together, parasitics before constraints (as the ECOs)
#   CASE=sdc_first   the fast corner alone, the constraints read before the parasitics
# It prints the worst hold slack at the fast corner, the hold slack at each endpoint named in ENDPOINTS,
# the mean latency of each clock there, and the register that at_mean_arrival took for each clock.
#   CASE_DB, CASE_SPEF, CASE_MODE, ENDPOINTS (pins)
set arrangement $::env(CASE)
set mode $::env(CASE_MODE)
set corners [expr { $arrangement eq "two_corner" ? { slow fast } : { fast } }]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CASE_DB)
set ::clock_tree_built 1
proc read_parasitics { } {
  foreach corner $::corners {
    read_spef -corner $corner $::env(CASE_SPEF)
  }
}
if { $arrangement eq "sdc_first" } {
  read_sdc constraints/merganser_oeq_$mode.sdc
  set_propagated_clock [all_clocks]
  read_parasitics
} else {
  read_parasitics
  read_sdc constraints/merganser_oeq_$mode.sdc
  set_propagated_clock [all_clocks]
}

proc ps { seconds } {
  return [format %.1f [sta::time_sta_ui $seconds]]
}
puts "case $arrangement $mode: worst hold at fast [ps [sta::worst_slack_cmd min]] ps"
foreach name $::env(ENDPOINTS) {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    set pin [get_ports -quiet $name]
  }
  if { [llength $pin] != 1 } {
    error "no endpoint $name"
  }
  set ends [sta::find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1 \
    -scenes fast]
  if { [llength $ends] == 0 } {
    error "no hold path to $name"
  }
  set end [lindex $ends 0]
  puts "case $arrangement $mode: hold at $name [ps [$end slack]] ps, capture clock arrives\
    [ps [$end target_clk_delay]] ps"
}
foreach clock { core tx fab scan } {
  if { [llength [get_clocks -quiet $clock]] == 1 } {
    puts "case $arrangement $mode: mean latency of $clock at fast [ps [expr { [mean_clock_arrival $clock fast] * 1e-12 }]] ps"
  }
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "case $arrangement $mode: at_mean_arrival reference of [lindex [split $key ,] 0] is [lindex [split $key ,] 1]"
}
