# SLVT share of the standard cells on the final database

source scripts/own_pending.tcl
set db_file [expr { [info exists ::env(VT_DB)] ? $::env(VT_DB) : "build/flow/6_final.odb" }]

# The specification's ceiling
set max_share 28.0

read_db $db_file

# Fill, tap and decap cells carry no logic and are left out. Tie cells, buffers, clock cells and scan
# flops count like any other cell.
set counts { LVT 0 RVT 0 SLVT 0 }
set left_out { fill 0 tap 0 decap 0 }
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    continue
  }
  if { [$master getType] eq "CORE_SPACER" || [string match FILLER* $name] } {
    dict incr left_out fill
  } elseif { [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name] } {
    dict incr left_out tap
  } elseif { [string match DECAP* $name] } {
    dict incr left_out decap
  } elseif { [regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour] } {
    dict incr counts [dict get { L LVT R RVT SL SLVT } $flavour]
  } else {
    lappend unknown $name
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr { $total > 0 ? 100.0 * [dict get $counts SLVT] / $total : 100.0 }]
result [expr { $unknown eq {} }] vt_masters "[llength $unknown] cells of no known Vt flavour [lrange [lsort -unique $unknown] 0 4]"
result [expr { $total > 0 && $share <= $max_share }] slvt_share \
  [format "%d of %d cells are SLVT, %.2f%% (at most %.0f%%); LVT %d, RVT %d; left out: fill %d, tap %d, decap %d (%s)" \
    [dict get $counts SLVT] $total $share $max_share [dict get $counts LVT] [dict get $counts RVT] \
    [dict get $left_out fill] [dict get $left_out tap] [dict get $left_out decap] $db_file]

puts "vt_share: $failures failed"
exit [expr { $failures > 0 }]
