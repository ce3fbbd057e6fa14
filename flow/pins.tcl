# Pin placement

set die [[block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc bus_bits { name } {
  set bits {}
  foreach bterm [[block] getBTerms] {
    if { [regexp "^${name}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit] } {
      lappend bits $bit
    }
  }
  set names {}
  foreach bit [lsort -integer $bits] {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Pin shape along the layer's preferred direction, into the die
proc pin_size { layer } {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  if { [$tech_layer getDirection] eq "HORIZONTAL" } {
    return [list [expr { 8 * $width }] $width]
  }
  return [list $width [expr { 8 * $width }]]
}

# Place pins in order along one edge, alternating between two layers. An empty name keeps its slot free.
proc place_edge { pins edge from to layers } {
  set count [llength $pins]
  set step [expr { ($to - $from) / double($count) }]
  for { set index 0 } { $index < $count } { incr index } {
    set pin [lindex $pins $index]
    if { $pin eq "" } {
      continue
    }
    set position [expr { $from + ($index + 0.5) * $step }]
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $::die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $::die_height] }
    }
    place_pin -pin_name $pin -layer $layer -location $location \
      -pin_size [pin_size $layer] -force_to_die_boundary
  }
}

# Transmit bus in bit order from south to north on both edges, so each bit crosses on one height.
# Its clock and reset take the two middle slots of the west edge.
set tx_in [concat [bus_bits tx_in_data] tx_in_valid]
set tx_out [concat [bus_bits tx_out_data] tx_out_valid]
set middle [expr { [llength $tx_in] / 2 }]
set west [concat [lrange $tx_in 0 [expr { $middle - 1 }]] clk_tx rst_tx_n [lrange $tx_in $middle end]]
set east [concat [lrange $tx_out 0 [expr { $middle - 1 }]] {{} {}} [lrange $tx_out $middle end]]
place_edge $west west 0 $die_height {M4 M6}
place_edge $east east 0 $die_height {M4 M6}

# Observation port, south centre
set pitch 0.432
set obs [concat [bus_bits obs_data] obs_valid]
set half [expr { [llength $obs] / 2 }]
set south [concat [lrange $obs 0 [expr { $half - 1 }]] rst_obs_n clk_obs_a clk_obs_b [lrange $obs $half end]]
set span [expr { [llength $south] * $pitch }]
place_edge $south south [expr { ($die_width - $span) / 2 }] [expr { ($die_width + $span) / 2 }] {M5 M7}

# Fabric link at the north centre, residual to its west, test to its east
set fabric [concat fab_in_valid fab_in_ready [bus_bits fab_in_data] clk_fab rst_fab_n \
  [bus_bits fab_out_data] fab_out_valid fab_out_ready]
set residual [concat [bus_bits res_data] res_valid]
set test [concat clk_scan scan_mode scan_en [bus_bits scan_in] [bus_bits scan_out]]
set fabric_x0 [expr { ($die_width - [llength $fabric] * $pitch) / 2 }]
set fabric_x1 [expr { $fabric_x0 + [llength $fabric] * $pitch }]
place_edge $fabric north $fabric_x0 $fabric_x1 {M5 M7}
place_edge $residual north [expr { $fabric_x0 - [llength $residual] * $pitch }] $fabric_x0 {M5 M7}
place_edge $test north $fabric_x1 [expr { $fabric_x1 + [llength $test] * $pitch }] {M5 M7}

# Every port must have a place by now
foreach bterm [[block] getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    error "port [$bterm getName] has no place"
  }
}
