# Floorplan and scan targets, held on the stitched or final database and the flow settings

set flow_dir build/flow
set db_file [expr { [info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/4_1_scan.odb" }]
set synth_file [expr { [info exists ::env(CHECK_SYNTH_DB)] ? $::env(CHECK_SYNTH_DB) : "$flow_dir/1_synth.odb" }]
set limits_file signoff/merganser_oeq.limits.toml
set failures 0

# Open items of this script stand in signoff/pending as check_floorplan.NAME. Such an item is reported
# and not counted, and a listed item that passes fails, so that the row is removed.
set open_items {}
if { [file exists signoff/pending] } {
  set pending [open signoff/pending]
  foreach line [split [read $pending] "\n"] {
    if { [regexp {^check_floorplan\.(\S+)} $line -> item] } {
      lappend open_items $item
    }
  }
  close $pending
}

proc result { ok name detail } {
  set listed [expr { $name in $::open_items }]
  if { $ok && !$listed } {
    puts "PASS $name: $detail"
  } elseif { $ok } {
    puts "FAIL $name: passes but is still listed in signoff/pending: $detail"
    incr ::failures
  } elseif { $listed } {
    puts "OPEN $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns { value } {
  return [ord::dbu_to_microns $value]
}

proc box_area { box } {
  return [expr { [microns [expr { [$box xMax] - [$box xMin] }]] * [microns [expr { [$box yMax] - [$box yMin] }]] }]
}

proc overlaps { box x0 y0 x1 y1 } {
  return [expr { [microns [$box xMin]] < $x1 && [microns [$box xMax]] > $x0 &&
                 [microns [$box yMin]] < $y1 && [microns [$box yMax]] > $y0 }]
}

read_db $db_file

# Synthesized area, before the flow adds taps, ties and buffers
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_file
set synth_cell_area 0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set synth_cell_area [expr { $synth_cell_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [box_area $core]

# Utilization
set macro_area 0
set placed_area 0
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro_area [expr { $macro_area + [box_area [$inst getBBox]] }]
    lappend macros $inst
  } elseif { [[$inst getMaster] getType] ne "CORE_SPACER" } {
    set placed_area [expr { $placed_area + [box_area [$inst getBBox]] }]
  }
}
set target $::env(CORE_UTILIZATION)
set outline_utilization [expr { 100 * ($synth_cell_area + $macro_area) / $core_area }]
set placed_utilization [expr { 100 * ($placed_area + $macro_area) / $core_area }]
result [expr { abs($outline_utilization - $target) <= 1.0 }] utilization \
  [format "synthesized cells and macros fill %.2f%% of the core (target %s%% within 1 point)" \
    $outline_utilization $target]
result [expr { $placed_utilization <= $target + 15.0 }] placed_utilization \
  [format "placed cells, taps and macros fill %.2f%% (at most %s%% plus 15 points)" $placed_utilization $target]

# Aspect ratio, long along the tx bus
set aspect [expr { double([$die dx]) / [$die dy] }]
result [expr { abs($aspect - $::env(CORE_ASPECT)) <= 0.02 }] aspect \
  [format "die %.3f x %.3f um, %.3f to 1 (target %s)" [microns [$die dx]] [microns [$die dy]] $aspect $::env(CORE_ASPECT)]

# Macro orientation and pin side
proc pin_side { macro } {
  switch [$macro getOrient] {
    R0 { return west }
    MY { return east }
    default { return none }
  }
}

proc macros_of { master_name } {
  set found {}
  foreach macro $::macros {
    if { [[$macro getMaster] getName] eq $master_name } {
      lappend found $macro
    }
  }
  return [lsort -dictionary -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $found]
}

set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set middle [expr { ($core_x0 + $core_x1) / 2 }]
set channel $::env(MACRO_PIN_CHANNEL)

set ref_buffers [macros_of fakeregfile_128x64]
set bad {}
foreach macro $ref_buffers index {0 1 2 3 4 5 6 7} {
  set centre [microns [expr { ([[$macro getBBox] xMin] + [[$macro getBBox] xMax]) / 2 }]]
  set west [expr { $index < 4 }]
  if { $west && ([pin_side $macro] ne "west" || $centre > $middle) } {
    lappend bad [$macro getName]
  }
  if { !$west && ([pin_side $macro] ne "east" || $centre < $middle) } {
    lappend bad [$macro getName]
  }
}
result [expr { [llength $ref_buffers] == 8 && $bad eq {} }] reference_buffers \
  "[llength $ref_buffers] found, 0 to 3 west facing west, 4 to 7 east facing east; wrong: [join $bad {, }]"

set capture_buffers [macros_of fakeram_256x64]
set bad {}
foreach macro $capture_buffers {
  set box [$macro getBBox]
  if { $core_y1 - [microns [$box yMax]] > $::env(MACRO_HALO) + 0.5 } {
    lappend bad "[$macro getName] off the north band"
    continue
  }
  set partner 0
  foreach other $capture_buffers {
    set other_box [$other getBBox]
    if { [pin_side $macro] eq "west" && [pin_side $other] eq "east" &&
         abs([microns [$box xMin]] - [microns [$other_box xMax]] - $channel) < 0.1 } {
      set partner 1
    }
    if { [pin_side $macro] eq "east" && [pin_side $other] eq "west" &&
         abs([microns [$other_box xMin]] - [microns [$box xMax]] - $channel) < 0.1 } {
      set partner 1
    }
  }
  if { !$partner } {
    lappend bad "[$macro getName] shares no pin channel"
  }
}
result [expr { [llength $capture_buffers] == 8 && $bad eq {} }] capture_buffers \
  "[llength $capture_buffers] found on the north edge in pairs facing a shared channel; wrong: [join $bad {, }]"

set store [macros_of fakeram_32x46]
set store_box [[lindex $store 0] getBBox]
set store_centre [microns [expr { ([$store_box xMin] + [$store_box xMax]) / 2 }]]
result [expr { [llength $store] == 1 && abs($store_centre - $middle) <= 10.0 }] coefficient_store \
  [format "centre at x %.1f um, core middle %.1f um (within 10 um)" $store_centre $middle]

# Keep-outs: no cell within the halo of a macro, nor in its pin channel
set halo $::env(MACRO_HALO)
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr { [microns [$box xMin]] - $halo }]
  set x1 [expr { [microns [$box xMax]] + $halo }]
  set y0 [expr { [microns [$box yMin]] - $halo }]
  set y1 [expr { [microns [$box yMax]] + $halo }]
  switch [pin_side $macro] {
    west { set x0 [expr { $x0 + $halo - $channel }] }
    east { set x1 [expr { $x1 - $halo + $channel }] }
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    if { [overlaps [$inst getBBox] [expr { $x0 + 0.001 }] [expr { $y0 + 0.001 }] \
            [expr { $x1 - 0.001 }] [expr { $y1 - 0.001 }]] } {
      lappend intruders "[$inst getName] by [$macro getName]"
    }
  }
}
result [expr { $intruders eq {} }] keepouts \
  "[llength $intruders] cells inside a macro keep-out ($halo um, $channel um on the pin side) [lrange $intruders 0 4]"

# Pin sides by interface
proc port_side { bterm } {
  set pin [lindex [$bterm getBPins] 0]
  if { $pin eq "" } {
    return none
  }
  set box [$pin getBBox]
  set die [[ord::get_db_block] getDieArea]
  if { [$box xMin] == [$die xMin] } { return west }
  if { [$box xMax] == [$die xMax] } { return east }
  if { [$box yMin] == [$die yMin] } { return south }
  if { [$box yMax] == [$die yMax] } { return north }
  return none
}

set sides {
  {tx_in_*} west {clk_tx} west {rst_tx_n} west
  {tx_out_*} east
  {obs_*} south {clk_obs_a} south {clk_obs_b} south {rst_obs_n} south
  {res_*} north {fab_*} north {clk_fab} north {rst_fab_n} north
  {clk_scan} north {scan_*} north
}
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $sides {
    if { [string match $pattern $name] } {
      set expected $side
      break
    }
  }
  set actual [port_side $bterm]
  if { $expected eq "" || $actual ne $expected } {
    lappend wrong "$name on $actual, not [expr { $expected eq {} ? {listed} : $expected }]"
  }
  incr counted
}
result [expr { $wrong eq {} }] pin_sides "$counted ports checked; wrong: [lrange $wrong 0 9]"

# tx bus in bit order, each bit on one height across the core
proc port_y { name } {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set out_of_order {}
set last_y -1
for { set bit 0 } { $bit < 512 } { incr bit } {
  set in_y [port_y "tx_in_data\[$bit\]"]
  set out_y [port_y "tx_out_data\[$bit\]"]
  if { $in_y <= $last_y || abs($in_y - $out_y) > 0.5 } {
    lappend out_of_order $bit
  }
  set last_y $in_y
}
result [expr { $out_of_order eq {} }] tx_bit_order \
  "512 bits south to north, in and out within 0.5 um of each other; wrong bits: [lrange $out_of_order 0 9]"

# Routing layers: signals up to the specification's top layer, supplies on M9
set limits [read [open $limits_file]]
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
result [expr { $::env(MAX_ROUTING_LAYER) eq $top_layer }] routing_layers \
  "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the specification's top signal layer $top_layer"

set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set supply [expr { [$bterm getSigType] in {POWER GROUND} }]
      if { (!$supply && [$layer getRoutingLevel] > $top_level) || ($supply && [$layer getName] ne $top_supply_layer) } {
        lappend high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
set supply_pins 0
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if { $bterm ne "NULL" } {
    incr supply_pins [llength [$bterm getBPins]]
  }
}
result [expr { $high eq {} && $supply_pins > 0 }] layer_use \
  "signal pins at or below $top_layer (routed wires are held by sign-off's routing check), $supply_pins supply pins all on $top_supply_layer; wrong: [lrange $high 0 9]"

# Scan: every flop is a scan flop except the synchronizers and the rate control's converter-clock
# flops, and SE comes from scan_en
proc driver_port { net } {
  for { set depth 0 } { $depth < 200 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set scan_flops {}
set plain_wrong {}
set scan_wrong {}
set enable_wrong {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  set synchronizer [expr { [string match *u_rst_sync* $name] || [string match *u_core_mux* $name] ||
                           [string match *u_rate_ctrl* $name] }]
  if { [regexp {^SDF} $master_name] } {
    if { $synchronizer } {
      lappend scan_wrong [$inst getName]
    }
    lappend scan_flops $inst
    if { [driver_port [[$inst findITerm SE] getNet]] ne "scan_en" } {
      lappend enable_wrong [$inst getName]
    }
  } elseif { [regexp {^(DFF|DHL|DLL)} $master_name] && !$synchronizer } {
    lappend plain_wrong [$inst getName]
  }
}
result [expr { $plain_wrong eq {} && $scan_wrong eq {} && [llength $scan_flops] > 0 }] scan_flops \
  "[llength $scan_flops] scan flops; plain outside the synchronizers and rate control: [llength $plain_wrong] [lrange $plain_wrong 0 4]; scan inside them: [llength $scan_wrong] [lrange $scan_wrong 0 4]"
result [expr { $enable_wrong eq {} }] scan_enable \
  "SE from scan_en on [expr { [llength $scan_flops] - [llength $enable_wrong] }] of [llength $scan_flops] scan flops [lrange $enable_wrong 0 4]"

# Chains: each scan_in reaches its scan_out through scan flops, and every scan flop is on one
proc chain_loads { net } {
  set loads {}
  set nets [list $net]
  while { $nets ne {} } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]] } {
        lappend loads [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [regexp {^SDF} $master_name] && [[$iterm getMTerm] getName] eq "SI" } {
        lappend loads $inst
      } elseif { [regexp {^(BUF|INV|HB)} $master_name] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

set tied 0
foreach flop $scan_flops {
  foreach iterm [[[$flop findITerm SI] getNet] getITerms] {
    if { [$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]] } {
      incr tied
    }
  }
}
set chain_faults {}
set on_chain {}
set chain_count 0
if { $tied == 0 } {
  foreach bterm [$block getBTerms] {
    if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] } {
      continue
    }
    incr chain_count
    set loads [chain_loads [$bterm getNet]]
    set length 0
    while { [llength $loads] == 1 && [string match _* [lindex $loads 0]] } {
      set flop [lindex $loads 0]
      if { [dict exists $on_chain $flop] } {
        lappend chain_faults "chain $chain meets [$flop getName] twice"
        break
      }
      dict set on_chain $flop $chain
      incr length
      set loads [chain_loads [[$flop findITerm QN] getNet]]
    }
    if { $loads ne [list "scan_out\[$chain\]"] } {
      lappend chain_faults "chain $chain ends at [lmap load $loads { expr { [string match _* $load] ? [$load getName] : $load } }] after $length flops"
    }
  }
}
set missing [expr { [llength $scan_flops] - [dict size $on_chain] }]
result [expr { $tied == 0 && $chain_count > 0 && $chain_faults eq {} && $missing == 0 }] scan_chains \
  "$tied SI pins tied low, $chain_count chains traced, $missing scan flops on no chain [lrange $chain_faults 0 4]"

puts "check_floorplan: $failures failed"
exit [expr { $failures > 0 }]
