# tx stage columns against the west and east edges

set tx_column_width 5.0

# Flops of one stage by name, in bit order. Synthesis names the second stage after the output
# port that it drives, so it is found as tx_out as well as tx_stage2.
proc stage_flops { patterns } {
  set flops {}
  set extra 1000
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if { ![string match *u_ref_tap/* $name] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if { [string match */$pattern* $name] } {
        set matched 1
      }
    }
    if { !$matched } {
      continue
    }
    if { [regexp {_data\\?\[([0-9]+)\\?\]} $name -> bit] } {
      lappend flops [list $bit $inst]
    } else {
      lappend flops [list [incr extra] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
}

proc edge_rows { side } {
  set core [[block] getCoreArea]
  set rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if { ($side eq "west" && [$box xMin] == [$core xMin]) ||
         ($side eq "east" && [$box xMax] == [$core xMax]) } {
      lappend rows [list [$box yMin] $row]
    }
  }
  return [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]
}

# Taps and end caps by row height
proc taps_by_row { } {
  set taps {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if { [$master isEndCap] || [$master getType] eq "CORE_WELLTAP" } {
      dict lappend taps [[$inst getBBox] yMin] [$inst getBBox]
    }
  }
  return $taps
}

# The free span of a row next to the edge, after its end cap and any tap
proc free_span { row side limit taps } {
  set box [$row getBBox]
  set start [$box xMin]
  set end [$box xMax]
  if { ![dict exists $taps [$box yMin]] } {
    return [list $start $end]
  }
  foreach cell [dict get $taps [$box yMin]] {
    if { $side eq "west" && [$cell xMin] < $start + $limit && [$cell xMax] > $start } {
      set start [$cell xMax]
    }
    if { $side eq "east" && [$cell xMax] > $end - $limit && [$cell xMin] < $end } {
      set end [$cell xMin]
    }
  }
  return [list $start $end]
}

proc place_column { flops side } {
  set rows [edge_rows $side]
  set limit [ord::microns_to_dbu $::tx_column_width]
  set taps [taps_by_row]
  set spans {}
  foreach row $rows {
    dict set spans $row [free_span $row $side $limit $taps]
  }

  set count [llength $flops]
  set row_count [llength $rows]
  set core [[block] getCoreArea]
  set height [expr { [$core yMax] - [$core yMin] }]
  set index 0
  foreach flop $flops {
    set width [[$flop getMaster] getWidth]
    set target [expr { [$core yMin] + ($index + 0.5) * $height / $count }]

    # Nearest row at or around the bit's height that still has room
    set best ""
    set best_distance 0
    foreach row $rows {
      lassign [dict get $spans $row] start end
      set edge [expr { $side eq "west" ? [[$row getBBox] xMin] : [[$row getBBox] xMax] }]
      if { abs(($side eq "west" ? $start + $width - $edge : $edge - $end + $width)) > $limit } {
        continue
      }
      if { $end - $start < $width } {
        continue
      }
      set distance [expr { abs([[$row getBBox] yMin] - $target) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $row
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      error "no room for [$flop getName] in the $side tx column"
    }

    lassign [dict get $spans $best] start end
    $flop setOrient [$best getOrient]
    if { $side eq "west" } {
      $flop setLocation $start [[$best getBBox] yMin]
      dict set spans $best [list [expr { $start + $width }] $end]
    } else {
      $flop setLocation [expr { $end - $width }] [[$best getBBox] yMin]
      dict set spans $best [list $start [expr { $end - $width }]]
    }
    $flop setPlacementStatus FIRM
    incr index
  }
  puts "tx column $side: $count flops in $row_count rows"
}

# Each flop at the height of its bit's pins, FIRM so that the placer leaves it there
set first_stage [stage_flops tx_stage1]
set second_stage [stage_flops {tx_stage2 tx_out}]
if { [llength $first_stage] != 513 || [llength $second_stage] != 513 } {
  error "expected 513 flops in each tx stage under u_ref_tap, found [llength $first_stage] and [llength $second_stage]"
}
place_column $first_stage west
place_column $second_stage east
