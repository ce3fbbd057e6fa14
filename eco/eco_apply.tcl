# Functional ECO on the routed database of release 1.0: the new logic of each changed register and
# output (eco/eco_cones.tcl) is built from new cells, the logic that no longer drives anything is taken
# out, and the new cells are placed next to what they connect to without moving any cell of 1.0.
# Run from the ECO's work folder, where build/flow is the ECO's own flow folder.
source flow/common.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_START)
set_propagated_clock [all_clocks]
set block [block]
set db [ord::get_db]
set report [open $flow_dir/reports/eco_apply.txt w]

proc note { text } {
  puts "eco: $text"
  puts $::report $text
}

# Every net whose pins change is routed again
set touched {}
proc attach { iterm net } {
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set ::touched [$old getId] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getId] 1
}
proc detach { iterm } {
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set ::touched [$old getId] 1
    $iterm disconnect
  }
}

proc find_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    error "eco: no net $name"
  }
  return $net
}

proc is_register { master } {
  return [expr { [$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]] }]
}

# Fill goes first and comes back in the fill stage
set fillers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
note "$fillers fill cells taken out"

# The patch
set points {}
set gates {}
set removed {}
set in [open $::env(ECO_CONES)]
while { [gets $in line] >= 0 } {
  if { [string match "#*" $line] } {
    continue
  }
  switch [lindex $line 0] {
    point { lappend points [lrange $line 1 end] }
    gate { lappend gates [lrange $line 1 end] }
    removed { lappend removed [lrange $line 1 end] }
    default { error "eco: unknown line in $::env(ECO_CONES): $line" }
  }
}
close $in
note "[llength $points] changed points, [llength $gates] new gates, [llength $removed] removed register pins"

set start_insts [llength [$block getInsts]]
set added {}
set taken_out {}
set old_nets {}
set new_registers {}

# Registers whose cell changes, or that the patch removes, go with their scan link bridged
proc scan_bridge { inst } {
  set si [$inst findITerm SI]
  if { $si eq "NULL" || [$si getNet] eq "NULL" } {
    return
  }
  set from [$si getNet]
  set to [[$inst findITerm QN] getNet]
  foreach iterm [$to getITerms] {
    if { [[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $inst } {
      attach $iterm $from
      note "scan link of [$inst getName] bridged to [[$iterm getInst] getName]"
    }
  }
}

proc take_out { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
      dict set ::touched [$net getId] 1
    }
    if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } && [$iterm isInputSignal] } {
      lappend ::old_nets $net
    }
  }
  lappend ::taken_out [$inst getName]
  odb::dbInst_destroy $inst
}

set removed_registers [lsort -unique [lmap entry $removed { if { [lindex $entry 0] eq "register" } { lindex $entry 1 } else { continue } }]]
foreach name $removed_registers {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "eco: register $name to remove is not in the database"
  }
  scan_bridge $inst
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1 } {
      error "eco: register $name to remove still drives [[$iterm getNet] getName]"
    }
  }
  take_out $inst
}

# New registers, and registers of another cell, are made where they will be placed later
proc register_cell { cell } {
  return [regsub {^DFFHQNx(\d)} $cell {SDFHx\1}]
}

foreach point $points {
  lassign $point kind type name pin cell key clock
  if { $type ne "register" } {
    continue
  }
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    set now [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] ""]
    if { [regsub {_ASAP7_75t_.*} [register_cell $cell] ""] eq $now } {
      continue
    }
    # Same name, other cell: its clock and outputs move to the new cell
    set keep {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "CLK" } {
        dict set keep [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    scan_bridge $inst
    set location [$inst getLocation]
    take_out $inst
    set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
    $inst setLocation {*}$location
    dict for { pin_name net } $keep {
      if { $net ne "NULL" } {
        attach [$inst findITerm $pin_name] $net
      }
    }
    note "register $name is now $cell"
    lappend added $inst
    continue
  }
  # A plain flop is made a scan flop and joins a chain below; others stay out of the chains
  set scan_cell [register_cell $cell]
  set inst [odb::dbInst_create $block [$db findMaster $scan_cell] $name]
  lappend added $inst
  dict set new_registers $name $clock
  note "new register $name ($scan_cell)"
}

# Nets of the new logic
proc leaf_net { key } {
  switch [lindex $key 0] {
    net {
      set name eco_net_[lindex $key 1]
      set net [$::block findNet $name]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    port {
      # The new logic reads an input where 1.0's logic does, after its port and hold buffers, so the
      # port's own net and wire stay as they are
      set net [[$::block findBTerm [lindex $key 1]] getNet]
      while { 1 } {
        set loads {}
        foreach iterm [$net getITerms] {
          if { [$iterm isInputSignal] } {
            lappend loads $iterm
          }
        }
        if { [llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
          break
        }
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
          if { [$iterm isOutputSignal] } {
            set net [$iterm getNet]
          }
        }
      }
      return $net
    }
    register {
      set inst [$::block findInst [lindex $key 1]]
      if { $inst eq "NULL" } {
        error "eco: the new logic reads [lindex $key 1], which is not in the database"
      }
      set iterm [$inst findITerm [lindex $key 2]]
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $::block eco_net_[$inst getId]_[lindex $key 2]]
        attach $iterm $net
      }
      return $net
    }
    constant {
      set cell [expr { [lindex $key 1] ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L" }]
      set inst [odb::dbInst_create $::block [$::db findMaster $cell] eco_tie_[incr ::ties]]
      lappend ::added $inst
      set net [odb::dbNet_create $::block [$inst getName]_net]
      attach [$inst findITerm [expr { [lindex $key 1] ? "H" : "L" }]] $net
      return $net
    }
    default {
      error "eco: unknown leaf $key"
    }
  }
}
set ties 0

set count 0
foreach gate $gates {
  lassign $gate cell pins
  set inst [odb::dbInst_create $block [$db findMaster $cell] eco_[incr count]]
  lappend added $inst
  foreach { pin key } $pins {
    if { [lindex $key 0] eq "open" } {
      continue
    }
    attach [$inst findITerm $pin] [leaf_net $key]
  }
}

# Each changed pin leaves its old net for the new logic
foreach point $points {
  lassign $point kind type name pin cell key clock
  if { $type eq "register" } {
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    if { $old ne "NULL" } {
      lappend old_nets $old
      detach $iterm
    }
    if { [lindex $key 0] ne "open" } {
      attach $iterm [leaf_net $key]
    }
  } else {
    # An output port keeps its net and buffer; the buffer's input moves to the new logic
    set net [[$block findBTerm $name] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      error "eco: output $name has no port buffer"
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set input $iterm
      }
    }
    lappend old_nets [$input getNet]
    attach $input [leaf_net $key]
  }
}

# Every net of the new logic has its driver
foreach net [$block getNets] {
  if { ![string match eco_net_* [$net getName]] } {
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    }
  }
  if { $drivers != 1 } {
    error "eco: [$net getName] of the new logic has $drivers drivers"
  }
}

# Logic left without loads goes, back to registers, ports and clock cells
set swept 0
while { [llength $old_nets] } {
  set net [lindex $old_nets end]
  set old_nets [lrange $old_nets 0 end-1]
  if { [catch { $net getName }] } {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    } elseif { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  if { $driver ne "" } {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [is_register $master] || [string match "clk*" [$inst getName]] } {
      continue
    }
    set others 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne $net && [$iterm getNet] ne "NULL" } {
        incr others
      }
    }
    if { $others } {
      continue
    }
    take_out $inst
    incr swept
  }
  dict unset touched [$net getId]
  odb::dbNet_destroy $net
}
note "$swept cells swept with no loads left"

# Supplies
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type eq "POWER" } {
      $iterm connect [find_net VDD]
    } elseif { $type eq "GROUND" } {
      $iterm connect [find_net VSS]
    }
  }
}

# Clock of each new register: the leaf net of the nearest register of the same clock, which the
# synthesis names by its root net
proc clock_leaf { inst clock } {
  set best ""
  set best_distance 1e18
  lassign [$inst getLocation] x y
  foreach other [$::block getInsts] {
    if { $other eq $inst || ![regexp {^(DFF|SDF)} [[$other getMaster] getName]] } {
      continue
    }
    set clk [$other findITerm CLK]
    if { $clk eq "NULL" || [$clk getNet] eq "NULL" || ![string match "*_$clock" [[$clk getNet] getName]] } {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr { abs($ox - $x) + abs($oy - $y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best [$clk getNet]
    }
  }
  if { $best eq "" } {
    error "eco: no register on a leaf of $clock near [$inst getName]"
  }
  return $best
}

# Each new cell goes to the weighted mean place of the pins that it shares nets with (each other pin of
# a net of k pins counts 1/(k-1), so a chain of two-pin nets pulls as hard as a wide net), until the
# places settle. Cells of 1.0 hold still; new cells count once placed, so the first pass starts from
# what is already there. Detailed placement then finds each new cell a legal site nearby.
set placed {}
foreach inst [$block getInsts] {
  dict set placed $inst 1
}
foreach inst $added {
  dict unset placed $inst
}
for { set pass 0 } { $pass < 60 } { incr pass } {
  set shift 0
  foreach inst $added {
    set sx 0.0
    set sy 0.0
    set weights 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in { POWER GROUND CLOCK } } {
        continue
      }
      set pins [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
      if { $pins < 2 || $pins > 40 } {
        continue
      }
      set weight [expr { 1.0 / ($pins - 1) }]
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst ne $inst && [dict exists $placed $other_inst] } {
          lassign [$other_inst getLocation] x y
          set sx [expr { $sx + $weight * $x }]
          set sy [expr { $sy + $weight * $y }]
          set weights [expr { $weights + $weight }]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sx [expr { $sx + $weight * [$box xMin] }]
        set sy [expr { $sy + $weight * [$box yMin] }]
        set weights [expr { $weights + $weight }]
      }
    }
    if { $weights > 0 } {
      set x [expr { round($sx / $weights) }]
      set y [expr { round($sy / $weights) }]
      if { [dict exists $placed $inst] } {
        lassign [$inst getLocation] old_x old_y
        set shift [expr { max($shift, abs($x - $old_x) + abs($y - $old_y)) }]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
  if { $pass > 0 && $shift < 0.1 * [$block getDbUnitsPerMicron] } {
    break
  }
}
note "new cells placed in [expr { $pass + 1 }] passes, last largest step [expr { $shift / double([$block getDbUnitsPerMicron]) }] um"
foreach inst $added {
  if { [$inst getPlacementStatus] ne "PLACED" } {
    error "eco: [$inst getName] connects to nothing placed"
  }
}

# Clocks of the new registers
dict for { name clock } $new_registers {
  set inst [$block findInst $name]
  set leaf [clock_leaf $inst $clock]
  attach [$inst findITerm CLK] $leaf
  note "new register $name on clock leaf [$leaf getName]"
}

# A new scan flop goes into the chain of the nearest scan flop on its clock leaf, just ahead of it
dict for { name clock } $new_registers {
  set inst [$block findInst $name]
  if { [$inst findITerm SI] eq "NULL" } {
    note "new register $name is not scanned: [[$inst getMaster] getName] has no scan input"
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set next ""
  set best 1e18
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    set si [$other findITerm SI]
    if { $other eq $inst || $si eq "NULL" || [$si getNet] eq "NULL" } {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr { abs($ox - $x) + abs($oy - $y) }]
    if { $distance < $best } {
      set best $distance
      set next $other
    }
  }
  if { $next eq "" } {
    error "eco: no scan flop on the clock leaf of $name"
  }
  set next_si [$next findITerm SI]
  set qn [[$inst findITerm QN] getNet]
  if { $qn eq "NULL" } {
    set qn [odb::dbNet_create $block eco_net_[$inst getId]_QN]
    attach [$inst findITerm QN] $qn
  }
  attach [$inst findITerm SI] [$next_si getNet]
  attach [$inst findITerm SE] [[$next findITerm SE] getNet]
  attach $next_si $qn
  note "new register $name joins the chain ahead of [$next getName]"
}

# Drives. The copied gates keep the sizes that synthesis chose for its own wire model, and the patch
# places them among loads of 1.0. Each new gate whose loads see an edge slower than the target at the
# slow corner, with placement estimates, takes the next drive of its own family (same function and Vt,
# not on the dont-use list), until every new net meets the target or no larger drive is left. Cells of
# 1.0 keep their masters. The target leaves room for the routed wires, which the estimate undercounts.
set slew_target_ps 120.0
set dont_use $::env(DONT_USE_LIST)
proc family { name } {
  if { [regexp {^([A-Z0-9]+?)x(\d+)f?_ASAP7_75t_([A-Z]+)$} $name -> base drive vt] } {
    return [list $base $drive $vt]
  }
  return ""
}
proc larger_drive { master } {
  set own [family [$master getName]]
  if { $own eq "" } {
    return ""
  }
  lassign $own base drive vt
  set best ""
  set best_drive 1e9
  foreach lib [$::db getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      set that [family $name]
      if { $that eq "" || [lindex $that 0] ne $base || [lindex $that 2] ne $vt } {
        continue
      }
      set skip 0
      foreach pattern $::dont_use {
        if { [string match $pattern $name] } {
          set skip 1
        }
      }
      set other_drive [lindex $that 1]
      if { !$skip && $other_drive > $drive && $other_drive < $best_drive } {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  return $best
}
proc worst_load_slew { inst } {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if { [get_property $pin direction] eq "input" } {
        set worst [expr { max($worst, [get_property $pin slew_max]) }]
      }
    }
  }
  return $worst
}
set resized 0
for { set round 0 } { $round < 8 } { incr round } {
  estimate_parasitics -placement
  set slow {}
  foreach inst $added {
    if { [is_register [$inst getMaster]] || [string match TIE* [[$inst getMaster] getName]] } {
      continue
    }
    if { [worst_load_slew $inst] > $slew_target_ps } {
      lappend slow $inst
    }
  }
  set changed 0
  foreach inst $slow {
    set larger [larger_drive [$inst getMaster]]
    if { $larger ne "" } {
      $inst swapMaster $larger
      incr changed
    }
  }
  incr resized $changed
  note "drive round $round: [llength $slow] new gates over $slew_target_ps ps, $changed given a larger drive"
  if { $changed == 0 } {
    break
  }
}
foreach inst $slow {
  note "still over the slew target: [$inst getName] ([[$inst getMaster] getName]) [format %.1f [worst_load_slew $inst]] ps"
}
note "$resized drive changes of new gates"

# Legal sites for the new cells alone: every cell of 1.0 is held where it is
set held {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
# A site of padding each side keeps the new cells from packing into the free rows of one spot, where
# the routing held for release 1.0 leaves their many new nets too few tracks
set_placement_padding -instances eco_* -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

note "[llength $added] cells added, [llength $taken_out] taken out, [llength [$block getInsts]] cells now against $start_insts with fill"
foreach name $taken_out {
  puts $report "taken out: $name"
}
foreach inst $added {
  puts $report "added: [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}

# A held wire on M1 or M2 over a pin of a new cell, or within a spacing of it, can leave the router no
# way onto the pin, so such a net of 1.0 is routed again too. The pins go into 5 um bins first.
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set bin_size [expr { 5 * [$block getDbUnitsPerMicron] }]
set reach 18
set bins {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in { POWER GROUND } } {
      continue
    }
    set box [$iterm getBBox]
    set x1 [expr { [$box xMin] - $reach }]
    set y1 [expr { [$box yMin] - $reach }]
    set x2 [expr { [$box xMax] + $reach }]
    set y2 [expr { [$box yMax] + $reach }]
    for { set x [expr { $x1 / $bin_size }] } { $x <= $x2 / $bin_size } { incr x } {
      for { set y [expr { $y1 / $bin_size }] } { $y <= $y2 / $bin_size } { incr y } {
        dict lappend bins $x,$y [list $x1 $y1 $x2 $y2]
      }
    }
  }
}

proc covers_new_pin { wire } {
  set paths [odb::new_dbWirePathItr]
  $paths begin $wire
  set found 0
  while { !$found && [$paths getNextPath $::path] } {
    while { !$found && [$paths getNextShape $::path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $::path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if { $layer ni { M1 M2 } } {
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      for { set x [expr { $x1 / $::bin_size }] } { !$found && $x <= $x2 / $::bin_size } { incr x } {
        for { set y [expr { $y1 / $::bin_size }] } { !$found && $y <= $y2 / $::bin_size } { incr y } {
          if { ![dict exists $::bins $x,$y] } {
            continue
          }
          foreach box [dict get $::bins $x,$y] {
            lassign $box a b c d
            if { $x1 < $c && $x2 > $a && $y1 < $d && $y2 > $b } {
              set found 1
              break
            }
          }
        }
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  return $found
}

set released {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getId]] } {
    continue
  }
  if { [covers_new_pin $wire] } {
    lappend released $net
  }
}
note "[llength $released] nets of 1.0 with wires over a pin of a new cell are routed again too"


# Their global route of release 1.0 is kept for the routing stage, and their old wires go
set out [open $flow_dir/eco_released_guides.txt w]
puts $out "# Global route of release 1.0 of the nets in eco_released.txt; written by eco/eco_apply.tcl"
foreach net $released {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    puts $out [list [$net getName] [[$guide getLayer] getName] [expr { $via eq "NULL" ? "-" : [$via getName] }] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  odb::dbWire_destroy [$net getWire]
}
close $out
set out [open $flow_dir/eco_released.txt w]
puts $out "# Nets of release 1.0 whose wires cover a pin of a new cell, routed again; written by eco/eco_apply.tcl"
foreach name [lsort [lmap net $released { $net getName }]] {
  puts $out $name
}
close $out

# Only the touched nets are routed again (eco/eco_reroute.tcl), and every other wire stays as it is.
# Here the touched nets lose their old wires, and their names go to a list.
set names {}
dict for { id flag } $touched {
  set net [odb::dbNet_getNet $block $id]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names [$net getName]
}
set names [lsort $names]
set out [open $flow_dir/eco_rerouted.txt w]
puts $out "# Nets that release 1.1's patch touches, routed again; written by eco/eco_apply.tcl"
foreach name $names {
  puts $out $name
  puts $report "rerouted: $name"
}
close $out
note "[llength $names] nets to route again"
close $report
write_db $flow_dir/eco_1_patch.odb

set out [open $flow_dir/eco_added.txt w]
puts $out "# Cells that release 1.1's patch adds; written by eco/eco_apply.tcl"
foreach inst $added {
  puts $out [$inst getName]
}
close $out
