# Repair of the markers that the ECO's detailed route leaves (eco/eco_reroute.tcl). Each round takes the
# signal nets named at a marker and every other signal net with a wire on the marker's layer, or on a
# routing layer next to it, within ECO_REPAIR_REACH um of the marker times the round's number. Those nets
# lose their wires and are routed again along their guides, with all other wires as they are. Clock nets
# are never taken. A round that leaves markers starts the next, up to ECO_REPAIR_ROUNDS.
# Where a marker lies against the edge of a macro, the router has run a net along the first track beside
# the macro and dropped a via off it whose pad is too close to the macro's obstruction. Within the
# macro's span no via off that track keeps the spacing, and release 1.0's route used none of those tracks.
# For the repair's routes the whole edge is blocked outside the macro: on the marker's layer a strip as
# wide as its minimum width, so that a pad there keeps the spacing from the strip and more from the
# macro, and on each routing layer next to it that runs along the edge a strip one pitch wide, which
# covers that layer's first track. The strips are taken out again before the database is saved: they
# are no part of the layout.
# A detailed route first checks every wire of the database, so its first two passes take the whole die.
source flow/common.tcl
set ::clock_tree_built 1
load_stage $flow_dir/5_5_reroute.odb
set_propagated_clock [all_clocks]
set block [block]
set reports $flow_dir/reports
set reach $::env(ECO_REPAIR_REACH)
set obstructions_before [$block getObstructions]
set rounds $::env(ECO_REPAIR_ROUNDS)

# Markers of a route's report: a list of {layer x0 y0 x1 y1 nets insts}; a line that fits no known form stops
proc read_markers { file } {
  set markers {}
  set in [open $file]
  while { [gets $in line] >= 0 } {
    set line [string trim $line]
    if { [string match "violation type:*" $line] } {
      set nets {}
      set insts {}
    } elseif { [string match "srcs:*" $line] } {
      foreach token [regexp -all -inline {net:\S+} $line] {
        lappend nets [string range $token 4 end]
      }
      foreach token [regexp -all -inline {inst:\S+} $line] {
        lappend insts [string range $token 5 end]
      }
    } elseif { [regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                  $line -> x0 y0 x1 y1 layer] } {
      lappend markers [list $layer $x0 $y0 $x1 $y1 $nets $insts]
    } elseif { $line ne "" } {
      close $in
      error "eco_repair: unparsed line in $file: $line"
    }
  }
  close $in
  return $markers
}

proc signal_net { net } {
  return [expr { ![$net isSpecial] && [$net getSigType] ni { POWER GROUND CLOCK } }]
}

# Routing levels that a wire shape lies on: a segment's own, a via's two
proc shape_levels { shape } {
  if { [$shape isVia] } {
    set via [$shape getTechVia]
    if { $via eq "NULL" } {
      set via [$shape getVia]
    }
    return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
  }
  return [list [[$shape getTechLayer] getRoutingLevel]]
}

# Signal nets with a wire shape on a level in levels that comes within the box {x0 y0 x1 y1} (dbu)
proc nets_in_box { box levels } {
  lassign $box bx0 by0 bx1 by1
  set found {}
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  foreach net [[block] getNets] {
    set wire [$net getWire]
    if { $wire eq "NULL" || ![signal_net $net] } {
      continue
    }
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set hit 0
    while { !$hit && [$itr getNextPath $path] } {
      while { [$itr getNextShape $pshape] } {
        set shape [odb::dbWirePathShape_shape_get $pshape]
        if { [$shape xMax] < $bx0 || [$shape xMin] > $bx1 || [$shape yMax] < $by0 || [$shape yMin] > $by1 } {
          continue
        }
        foreach level [shape_levels $shape] {
          if { $level in $levels } {
            set hit 1
          }
        }
        if { $hit } {
          break
        }
      }
    }
    if { $hit } {
      dict set found [$net getName] $net
    }
  }
  return $found
}

# Nets of the markers in file, and their neighbours within distance um
proc nets_at_markers { file distance } {
  set block [block]
  set tech [[ord::get_db] getTech]
  set nets {}
  foreach marker [read_markers $file] {
    lassign $marker layer_name x0 y0 x1 y1 names
    foreach name $names {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        error "eco_repair: net $name of $file is not in the routed database"
      }
      if { [signal_net $net] } {
        dict set nets $name $net
      }
    }
    set layer [$tech findLayer $layer_name]
    if { $layer eq "NULL" || [$layer getRoutingLevel] == 0 } {
      error "eco_repair: marker layer $layer_name of $file is no routing layer"
    }
    set level [$layer getRoutingLevel]
    set levels [list [expr { $level - 1 }] $level [expr { $level + 1 }]]
    set box [list [ord::microns_to_dbu [expr { $x0 - $distance }]] [ord::microns_to_dbu [expr { $y0 - $distance }]] \
               [ord::microns_to_dbu [expr { $x1 + $distance }]] [ord::microns_to_dbu [expr { $y1 + $distance }]]]
    set nets [dict merge $nets [nets_in_box $box $levels]]
  }
  return $nets
}

# Strips along the macro edges that markers of file lie against: a list of {layer edge x0 y0 x1 y1} (dbu)
proc macro_edge_strips { file } {
  set block [block]
  set tech [[ord::get_db] getTech]
  set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set strips {}
  foreach marker [read_markers $file] {
    lassign $marker layer_name x0 y0 x1 y1 names insts
    set layer [$tech findLayer $layer_name]
    set mx0 [ord::microns_to_dbu $x0]
    set my0 [ord::microns_to_dbu $y0]
    set mx1 [ord::microns_to_dbu $x1]
    set my1 [ord::microns_to_dbu $y1]
    foreach inst_name $insts {
      set inst [$block findInst $inst_name]
      if { $inst eq "NULL" } {
        error "eco_repair: instance $inst_name of $file is not in the routed database"
      }
      if { ![[$inst getMaster] isBlock] } {
        continue
      }
      set box [$inst getBBox]
      set bx0 [$box xMin]
      set by0 [$box yMin]
      set bx1 [$box xMax]
      set by1 [$box yMax]
      if { abs($mx0 - $bx1) <= 1 } {
        set side east
      } elseif { abs($mx1 - $bx0) <= 1 } {
        set side west
      } elseif { abs($my0 - $by1) <= 1 } {
        set side north
      } elseif { abs($my1 - $by0) <= 1 } {
        set side south
      } else {
        puts "eco_repair: the marker on $layer_name at ($x0, $y0) lies on no edge of $inst_name"
        continue
      }
      set along [expr { $side in { east west } ? "VERTICAL" : "HORIZONTAL" }]
      set level [$layer getRoutingLevel]
      foreach strip_level [list [expr { $level - 1 }] $level [expr { $level + 1 }]] {
        if { $strip_level < $lowest || $strip_level > $highest } {
          continue
        }
        set strip_layer [$tech findRoutingLayer $strip_level]
        if { $strip_level == $level } {
          set width [$strip_layer getWidth]
        } elseif { [$strip_layer getDirection] eq $along } {
          set width [$strip_layer getPitch]
        } else {
          continue
        }
        switch $side {
          east { set strip [list $bx1 $by0 [expr { $bx1 + $width }] $by1] }
          west { set strip [list [expr { $bx0 - $width }] $by0 $bx0 $by1] }
          north { set strip [list $bx0 $by1 $bx1 [expr { $by1 + $width }]] }
          south { set strip [list $bx0 [expr { $by0 - $width }] $bx1 $by0] }
        }
        lappend strips [list [$strip_layer getName] "$inst_name $side" {*}$strip]
      }
    }
  }
  return $strips
}

proc count_markers { file } {
  return [llength [read_markers $file]]
}

# Nets of the pins at which an earlier session's route stopped without an access point (eco/eco_repair.sh)
set pin_nets {}
foreach pin_name [split [string trim $::env(ECO_REPAIR_PINS)]] {
  if { $pin_name eq "" } {
    continue
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
  if { $inst eq "NULL" } {
    error "eco_repair: no instance for pin $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "eco_repair: pin $pin_name is not on a net"
  }
  set net [$iterm getNet]
  dict set pin_nets [$net getName] $net
  puts "eco_repair: [$net getName] at $pin_name is routed again too"
}

set out [open $flow_dir/eco_repaired.txt w]
puts $out "# Nets routed again to repair the markers that the ECO's detailed route left, with their neighbours, and nets at pins without access point; written by eco/eco_repair.tcl"
set drc $reports/eco_drc.rpt
set markers [count_markers $drc]
puts "eco_repair: markers left by the route: $markers"
set round 0
set repaired {}
set strips {}
set obstructions {}
while { $markers > 0 } {
  incr round
  if { $round > $rounds } {
    close $out
    error "eco_repair: $markers markers are left after $rounds rounds"
  }
  set distance [expr { $reach * $round }]
  set nets [nets_at_markers $drc $distance]
  if { $round == 1 } {
    set nets [dict merge $nets $pin_nets]
  }
  if { [dict size $nets] == 0 } {
    close $out
    error "eco_repair: the markers of $drc name no signal net to route again"
  }
  puts "eco_repair: round $round: [dict size $nets] signal nets at the markers or within $distance um of them"
  dict for { name net } $nets {
    if { [llength [$net getGuides]] == 0 } {
      close $out
      error "eco_repair: $name has no guides to route along"
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    if { ![dict exists $repaired $name] } {
      dict set repaired $name 1
      puts $out $name
    }
  }
  foreach strip [macro_edge_strips $drc] {
    lassign $strip layer_name edge x0 y0 x1 y1
    if { [dict exists $strips "$layer_name $edge"] } {
      continue
    }
    dict set strips "$layer_name $edge" 1
    lappend obstructions [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer_name] $x0 $y0 $x1 $y1]
    puts "eco_repair: round $round: $layer_name blocked along the $edge edge for the repair's routes"
  }
  set drc $reports/eco_repair_drc.rpt
  detailed_route -output_drc $drc -droute_end_iter 20 -verbose 1
  set markers [count_markers $drc]
  puts "eco_repair: markers left after round $round: $markers"
}
close $out
puts "eco_repair: [dict size $repaired] nets routed again"
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
if { [llength [[block] getObstructions]] != [llength $obstructions_before] } {
  error "eco_repair: the database keeps [llength [[block] getObstructions]] obstructions, where it had [llength $obstructions_before]"
}

check_antennas -report_file $reports/eco_repair_antennas.rpt
if { ![design_is_routed -verbose] } {
  error "eco_repair: nets are left unrouted"
}
global_connect
save_stage 5_5_repair
