# deliberate test bug: one capture buffer is moved 30 um south, off the north band

read_db build/flow/6_final.odb
set block [ord::get_db_block]

set captures {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
    lappend captures [$inst getName]
  }
}
set macro [$block findInst [lindex [lsort -dictionary $captures] 0]]
$macro setPlacementStatus PLACED
lassign [$macro getOrigin] x y
set shift [expr { 30 * [$block getDbUnitsPerMicron] }]
$macro setOrigin $x [expr { $y - $shift }]
puts "capture_buffer_moved: [$macro getName] from ($x, $y) to ($x, [expr { $y - $shift }])"

write_db build/flow/6_final.odb
