# CI gate on the globally placed design: constraints, macros and supplies

source flow/common.tcl
set db_file [expr { [info exists ::env(CI_DB)] ? $::env(CI_DB) : "$flow_dir/3_1_global_place.odb" }]
load_stage $db_file 0
set failures {}

# Constraints that match nothing
set ::sdc_error ""
tee -variable sdc_messages -quiet { catch { read_sdc $::env(FLOW_SDC) } ::sdc_error }
if { $::sdc_error ne "" } {
  lappend failures "constraints do not read: $::sdc_error"
}
foreach line [split $sdc_messages "\n"] {
  if { [regexp {not found|no valid objects} $line] } {
    lappend failures "constraint matches nothing: $line"
  }
}

# Unconstrained endpoints and unclocked registers
source $asap7_dir/setRC.tcl
estimate_parasitics -placement
tee -variable setup_messages -quiet { check_setup -verbose -unconstrained_endpoints -no_clock }
foreach line [split [string trim $setup_messages] "\n"] {
  if { $line ne "" } {
    lappend failures "check_setup: $line"
  }
}

# Macros inside the core, on the manufacturing grid, fixed, and clear of each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [[block] getCoreArea]
set macros {}
foreach inst [[block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  set off_track 0
  foreach iterm [$macro getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      set tracks [[block] findTrackGrid $layer]
      set centre [expr { [$layer getDirection] eq "HORIZONTAL" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2 }]
      set grid_key [$layer getName]
      if { ![info exists track_sets($grid_key)] } {
        set positions [expr { [$layer getDirection] eq "HORIZONTAL" ? [$tracks getGridY] : [$tracks getGridX] }]
        foreach position $positions {
          set track_sets($grid_key,$position) 1
        }
        set track_sets($grid_key) 1
      }
      if { ![info exists track_sets($grid_key,$centre)] } {
        incr off_track
      }
    }
  }
  if { $off_track > 0 } {
    lappend failures "macro $name has $off_track pins off their layer's tracks"
  }
  if { [$macro getPlacementStatus] ni {FIRM LOCKED FIXED COVER} } {
    lappend failures "macro $name is not fixed ([$macro getPlacementStatus])"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Every supply pin on a supply net, and each supply net a connected grid
set open_supply 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      incr open_supply
      if { $open_supply <= 10 } {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
# Cells reach the rails only once they are legal, so the grid is judged on its own here
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name -floorplanning } message] } {
    lappend failures "power grid $net_name: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  puts "ci checks: [llength $failures] failures"
  exit 1
}
puts "ci checks: constraints, [llength $macros] macros and supply pins pass"
