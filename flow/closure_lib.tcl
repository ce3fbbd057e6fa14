# Shared by the sessions of the closure stage (flow/closure.sh).
#
# Each session times one mode at one corner and is set up as sign-off sets up its own: that corner's
# libraries alone, the routed database, the extraction read before the mode's constraints (so that
# at_mean_arrival picks its reference registers on the extracted wires), and every clock propagated.
# With both corners in one session the generated core clock's latency mixed the corners (r15, r16),
# and at_mean_arrival picked the register that suits both corners rather than the one nearest the
# mean at this corner.
#
# Every change made here is a Vt swap, which keeps each cell's footprint and pins, so the wires of the
# reroute and their extraction stand.
source flow/common.tcl

set close_dir $flow_dir/closure
set corner_libraries { SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES }
set vt_order { SL L R }

proc open_view { mode corner db spef } {
  define_corners $corner
  foreach lib $::env([dict get $::corner_libraries $corner]) {
    read_liberty -corner $corner $lib
  }
  read_db $db
  source $::asap7_dir/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_dont_use $::env(DONT_USE_LIST)
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc constraints/merganser_oeq_$mode.sdc
  set_propagated_clock [all_clocks]
}

proc to_ps { seconds } {
  return [sta::time_sta_ui $seconds]
}

# The Vt twin one step faster (-1) or slower (+1), or "" where there is none
proc vt_twin { master_name step } {
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> base vt] } {
    return ""
  }
  set index [expr { [lsearch $::vt_order $vt] + $step }]
  if { $index < 0 || $index >= [llength $::vt_order] } {
    return ""
  }
  set twin $base[lindex $::vt_order $index]
  if { [[ord::get_db] findMaster $twin] eq "NULL" } {
    return ""
  }
  return $twin
}

# A Vt swap by odb, which keeps the wires. The twin must share the footprint and the pins.
proc swap_cell { name new } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "closure: no instance $name"
  }
  set master [[ord::get_db] findMaster $new]
  set old_master [$inst getMaster]
  if { $master eq "NULL" || [$master getWidth] != [$old_master getWidth]
       || [$master getHeight] != [$old_master getHeight] || [$master getMTermCount] != [$old_master getMTermCount] } {
    error "closure: $new does not share the footprint of [$old_master getName]"
  }
  if { ![$inst swapMaster $master] } {
    error "closure: $name could not be swapped to $new"
  }
}

# Swap lists: one line per cell, "instance old_master new_master". Lines are split on blanks, not
# read as Tcl lists, which would drop the backslashes of escaped instance names.
proc read_swaps { file } {
  set swaps {}
  if { ![file exists $file] } {
    error "closure: $file is missing"
  }
  set in [open $file]
  while { [gets $in line] >= 0 } {
    if { [string trim $line] eq "" } {
      continue
    }
    set fields [regexp -inline -all {\S+} $line]
    if { [llength $fields] != 3 } {
      error "closure: cannot read '$line' in $file"
    }
    lappend swaps $fields
  }
  close $in
  return $swaps
}

proc write_swaps { file swaps } {
  set out [open $file w]
  foreach swap $swaps {
    puts $out [join $swap " "]
  }
  close $out
}

# Instances named in a list of files of swaps
proc swapped_names { files } {
  set names {}
  foreach file $files {
    foreach swap [read_swaps $file] {
      dict set names [lindex $swap 0] 1
    }
  }
  return $names
}

# The timer's instance of an odb instance. Escaped names (a backslash before each bracket or slash)
# are tried as they are and without the backslashes.
proc sta_cell { inst } {
  set name [$inst getName]
  foreach pattern [list $name [string map { "\\" "" } $name]] {
    foreach cell [get_cells -quiet $pattern] {
      if { [sta::sta_to_db_inst $cell] eq $inst } {
        return $cell
      }
    }
  }
  error "closure: the timer has no instance for $name"
}

proc instance_of { pin } {
  return [sta::sta_to_db_inst [$pin instance]]
}

# Mean insertion delay over a clock's registers: the late arrival of the rising edge at each clock
# pin, less the source edge, without derates, as the own check measures it (scripts/clock_tree.tcl).
# The session must have run unset_timing_derate.
proc register_mean { clock } {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  set macros [::clock_arrival::macros]
  foreach pin [sta::all_registers -clock_pins] {
    if { [get_property [$pin instance] ref_name] in $macros } {
      continue
    }
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] || $name ne $clock } {
        continue
      }
      set edge_time [[sta::find_clock $name] time [expr { $mark eq "^" ? "rise" : "fall" }]]
      set latency [expr { [$path arrival] - $edge_time }]
      if { $latest eq "" || $latency > $latest } {
        set latest $latency
      }
    }
    $paths finish
    if { $latest ne "" } {
      set sum [expr { $sum + $latest }]
      incr count
    }
  }
  if { $count == 0 } {
    error "closure: no register is clocked by $clock"
  }
  return [expr { [to_ps $sum] / $count }]
}

# Mean arrival of the rising edge at the macro clock pins of one clock, without derates
proc macro_mean { clock } {
  sta::worst_slack_cmd max
  set values {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ne "CLOCK" } {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      dict for { name corners } $arrivals {
        if { $name eq $clock } {
          lappend values [to_ps [lindex [dict values $corners] 0]]
        }
      }
    }
  }
  if { $values eq {} } {
    error "closure: no macro clock pin of $clock has an arrival"
  }
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}
