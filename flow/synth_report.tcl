# Synthesized cell counts by unit, and the Vt mix

source flow/common.tcl
read_db $flow_dir/1_synth.odb

set counts {}
set logic_counts {}
set vt_counts {}
set total 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set name [$inst getName]
  set unit [lindex [split $name "/."] 0]
  if { $unit eq $name } {
    set unit (top)
  }
  set master_name [$master getName]
  dict incr counts $unit
  if { ![regexp {^(BUF|TIE|HB)} $master_name] } {
    dict incr logic_counts $unit
  }
  regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> vt
  dict incr vt_counts $vt
  incr total
}

set report [open $flow_dir/reports/synth_cells.txt w]
puts $report [format "%-20s %8s %8s" unit cells logic]
foreach unit [lsort [dict keys $counts]] {
  set logic 0
  if { [dict exists $logic_counts $unit] } {
    set logic [dict get $logic_counts $unit]
  }
  puts $report [format "%-20s %8d %8d" $unit [dict get $counts $unit] $logic]
}
puts $report [format "%-20s %8d" total $total]
foreach vt [lsort [dict keys $vt_counts]] {
  set count [dict get $vt_counts $vt]
  puts $report [format "Vt %-4s %8d %6.1f%%" $vt $count [expr { 100.0 * $count / $total }]]
}
close $report
puts [exec cat $flow_dir/reports/synth_cells.txt]
