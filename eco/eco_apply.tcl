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

# Each new cell starts at the mean place of the cells that it connects to, which need not be placed
# yet on the first passes, and detailed placement then finds it a legal site nearby
set placed {}
foreach inst [$block getInsts] {
  dict set placed $inst 1
}
foreach inst $added {
  dict unset placed $inst
}
for { set pass 0 } { $pass < 6 } { incr pass } {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in { POWER GROUND CLOCK } || [llength [$net getITerms]] > 40 } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst ne $inst && [dict exists $placed $other_inst] } {
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if { [llength $xs] } {
      set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
      set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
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

# Legal sites for the new cells alone: every cell of 1.0 is held where it is
set held {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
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
write_db $flow_dir/eco_1_patch.odb

# Only the touched nets are routed again: their old wires go, and every other wire stays. The router
# follows only the changes that it sees after its incremental start, so each touched net of 1.0 gets
# one pin reconnected there, and the pins of each new net move to a net made there. Nets are destroyed
# only after the router's end, because it crashed on nets destroyed while it had them marked.
global_route -start_incremental
set rerouted 0
set emptied {}
dict for { id flag } $touched {
  set net [odb::dbNet_getNet $block $id]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  set name [$net getName]
  if { [string match eco_* $name] } {
    $net rename ${name}_before_routing
    set fresh [odb::dbNet_create $block $name]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    lappend emptied $net
  } else {
    set iterm [lindex [$net getITerms] 0]
    if { $iterm ne "" } {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts $report "rerouted: $name"
  incr rerouted
}
note "$rerouted nets to route again"
close $report
global_route -end_incremental -congestion_report_file $flow_dir/reports/eco_congestion.rpt
foreach net $emptied {
  odb::dbNet_destroy $net
}
detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
write_db $flow_dir/eco_2_routed.odb
if { ![design_is_routed -verbose] } {
  error "eco: nets are left unrouted"
}
global_connect
save_stage 5_5_reroute
