# Abstract, netlist and pin order of the final layout
set flow_dir $::env(FLOW_DIR)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir
read_db $flow_dir/6_final.odb
set block [ord::get_db_block]

write_abstract_lef -bloat_occupied_layers $out_dir/merganser_oeq.lef

# Pin order: each edge from its low end, then the edge, layer and centre of every pin
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set distances [list \
        west [expr { $x - [$die xMin] }] east [expr { [$die xMax] - $x }] \
        south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }]]
      set edge west
      dict for {side distance} $distances {
        if { $distance < [dict get $distances $edge] } {
          set edge $side
        }
      }
      set position [expr { $edge in { west east } ? $y : $x }]
      lappend rows [list $edge $position [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
}
proc compare_pins { a b } {
  set edges { west 0 south 1 east 2 north 3 }
  set by_edge [expr { [dict get $edges [lindex $a 0]] - [dict get $edges [lindex $b 0]] }]
  if { $by_edge != 0 } {
    return $by_edge
  }
  return [expr { [lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1] }]
}
set rows [lsort -command compare_pins $rows]
set out [open $out_dir/merganser_oeq_pins.csv w]
puts $out "edge,pin,direction,layer,x_um,y_um"
foreach row $rows {
  lassign $row edge position name direction layer x y
  puts $out [join [list $edge $name $direction $layer $x $y] ","]
}
close $out
puts "handoff: [llength $rows] pin shapes in the pin order"
