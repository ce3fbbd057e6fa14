# Clock tree helpers shared by the tree stage and the reports

set clock_domains { core tx fab }
set delay_cell BUFx4_ASAP7_75t_L
# The last delay cell of a root may be any of these, whichever lands the mean nearest its target
set last_delay_cells {}
foreach size { BUFx2 BUFx3 BUFx4 } {
  foreach vt { SL L R } {
    lappend last_delay_cells ${size}_ASAP7_75t_$vt
  }
}

proc test_mux { domain } {
  foreach inst [[block] getInsts] {
    if { [string match "u_test_mux_${domain}?u_mux" [$inst getName]] } {
      return $inst
    }
  }
  error "no test clock mux for $domain"
}

proc domain_of_driver { inst } {
  if { [regexp {u_test_mux_([a-z]+)[./]u_mux$} [$inst getName] -> domain] } {
    return $domain
  }
  return ""
}

# Nets of a tree below its test mux. Clock gates are crossed only when gated is set.
proc tree_nets { domain { gated 1 } } {
  set found {}
  set nets [list [[[test_mux $domain] findITerm Y] getNet]]
  while { $nets ne {} } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|CKINV)} $master] || ($gated && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK") } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Register of each tree, by instance name
proc register_domains { } {
  set domains {}
  foreach domain $::clock_domains {
    foreach net [tree_nets $domain] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK" } {
          dict set domains [$inst getName] $domain
        }
      }
    }
  }
  return $domains
}

proc to_ps { seconds } {
  return [sta::time_sta_ui $seconds]
}

# Mean latency of clk_scan at each tree's registers, slow corner, ps
proc scan_arrival_by_domain { } {
  set domains [register_domains]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set sums {}
  dict for {pin corners} [dict get $latencies scan] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if { ![dict exists $domains $name] } {
      continue
    }
    set domain [dict get $domains $name]
    dict incr counts $domain
    dict set sums $domain [expr { [dict exists $sums $domain] ? [dict get $sums $domain] : 0.0 }]
    dict set sums $domain [expr { [dict get $sums $domain] + [to_ps [dict get $corners slow]] }]
  }
  return [dict map {domain sum} $sums { expr { $sum / [dict get $counts $domain] } }]
}

# Extraction of the routed wires. It gives the same resistances and capacitances as sign-off's own:
# the SPEFs of r17's final database differ only in the hierarchy divider and the escaping of names
# (runs/r18_correlation.rst).
proc extract_routed { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::asap7_dir/rcx_patterns.rules
  write_spef $spef
}

# insert_buffer takes its load pins as a set ordered by address, so the new net lists its loads in an
# order that can change from run to run: r14 and r15 connected the two loads of clk_core_delay_1 in
# the other order, and every stage after the tree differed. Each net that a stage makes by
# insert_buffer gets its loads connected again in name order.
proc sort_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
    }
  }
  set loads [lsort -index 0 $loads]
  foreach load $loads {
    [lindex $load 1] disconnect
  }
  foreach load $loads {
    [lindex $load 1] connect $net
  }
}

# The argument is what insert_buffer returns, which names the buffer with a number appended
proc sort_loads_of { buffer } {
  if { $buffer eq "" || $buffer eq "NULL" } {
    error "insert_buffer returned no buffer"
  }
  sort_loads [[[sta::sta_to_db_inst $buffer] getFirstOutput] getNet]
}

# Delay cells in front of the load pins until the measure reaches the target at the slow corner. It
# stops where one more cell would overshoot by more than it gains.
proc pad_delay { name load_pins location target measure } {
  set value [eval $measure]
  set step 20.0
  set count 0
  set last ""
  while { $target - $value > $step / 2 } {
    set last [insert_buffer -load_pins $load_pins -buffer_cell $::delay_cell -location $location \
      -buffer_name ${name}_$count -net_name ${name}_$count]
    sort_loads_of $last
    estimate_parasitics -placement
    set next [eval $measure]
    set step [expr { max($next - $value, 1.0) }]
    set value $next
    incr count
  }

  # One cell is a step of about 20 ps, which left the core root 12.6 ps over its goal (r17). The last
  # cell takes the size and Vt that bring the mean nearest the target.
  if { $last ne "" } {
    set best [list $::delay_cell $value]
    foreach cell $::last_delay_cells {
      replace_cell $last $cell
      estimate_parasitics -placement
      set trial [eval $measure]
      if { abs($trial - $target) < abs([lindex $best 1] - $target) } {
        set best [list $cell $trial]
      }
    }
    replace_cell $last [lindex $best 0]
    estimate_parasitics -placement
    set value [eval $measure]
    puts [format "clock tree: last delay cell of %s is %s, %.1f ps from the target" $name [lindex $best 0] \
      [expr { $value - $target }]]
  }
  return [list $count $value]
}

proc location_of { inst } {
  return [lmap value [$inst getLocation] { ord::dbu_to_microns $value }]
}

proc net_loads { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# Delay cells between the test mux and the tree
proc pad_root { domain target } {
  set mux [test_mux $domain]
  lassign [pad_delay clk_${domain}_delay [net_loads [[$mux findITerm Y] getNet]] [location_of $mux] $target \
    [list mean_clock_arrival $domain slow]] count mean
  puts [format "clock tree: %s root, %d delay cells, mean latency %.1f ps at SS (target %.1f)" \
    $domain $count $mean $target]
}

proc scan_arrival { domain } {
  return [dict get [scan_arrival_by_domain] $domain]
}

# Delay cells in the clk_scan branch of each tree whose registers are early in shift
proc pad_scan_branches { } {
  set means [scan_arrival_by_domain]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  foreach domain $::clock_domains {
    set mux [test_mux $domain]
    lassign [pad_delay clk_scan_${domain}_delay [get_pins [$mux getName]/B1] [location_of $mux] $latest \
      [list scan_arrival $domain]] count mean
    puts [format "clock tree: clk_scan branch to %s, %d delay cells, mean latency %.1f ps at SS (latest tree %.1f)" \
      $domain $count $mean $latest]
  }
}

# Mean arrival at the macro clock pins of one tree, slow corner
proc macro_arrival { domain } {
  # After estimate_parasitics the macro clock pins have no arrival until timing is updated in full
  sta::worst_slack_cmd max
  set values {}
  foreach inst [[block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ne "CLOCK" } {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if { [dict exists $arrivals $domain slow] } {
        lappend values [to_ps [dict get $arrivals $domain slow]]
      }
    }
  }
  if { $values eq {} } {
    error "no macro clock pin of $domain has an arrival"
  }
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# Delay cells in front of a macro branch
proc pad_macro_branch { domain target } {
  set root [[block] findInst clk_${domain}_macro_root]
  lassign [pad_delay clk_${domain}_macro_delay [get_pins [$root getName]/A] [location_of $root] $target \
    [list macro_arrival $domain]] count mean
  puts [format "clock tree: %s macro branch, %d delay cells, mean latency %.1f ps at SS (target %.1f)" \
    $domain $count $mean $target]
}

# Latency and skew of each clock over its registers, and the latency at the macro clock pins
proc report_clock_summary { file_name } {
  set out [open $file_name w]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  puts $out [format "%-6s %-5s %6s %8s %8s %8s %8s" clock corner count min_ps mean_ps max_ps skew_ps]
  set corner_names {}
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      set corner_names [lsort -unique [concat $corner_names [dict keys $corners]]]
    }
  }
  dict for {clock pins} $latencies {
    foreach corner $corner_names {
      set values {}
      dict for {pin corners} $pins {
        if { [dict exists $corners $corner] } {
          lappend values [to_ps [dict get $corners $corner]]
        }
      }
      if { $values eq {} } {
        continue
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $out [format "%-6s %-5s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] $low \
        [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] $high [expr { $high - $low }]]
    }
  }

  # clk_scan by tree in shift
  set domains [register_domains]
  puts $out ""
  puts $out [format "%-6s %-5s %6s %8s %8s %8s" tree corner count min_ps mean_ps max_ps]
  foreach corner $corner_names {
    foreach domain $::clock_domains {
      set values {}
      dict for {pin corners} [dict get $latencies scan] {
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if { [dict exists $domains $name] && [dict get $domains $name] eq $domain && [dict exists $corners $corner] } {
          lappend values [to_ps [dict get $corners $corner]]
        }
      }
      puts $out [format "%-6s %-5s %6d %8.1f %8.1f %8.1f" $domain $corner [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] \
        [tcl::mathfunc::max {*}$values]]
    }
  }

  # Macro clock pins
  puts $out ""
  foreach inst [[block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ne "CLOCK" } {
        continue
      }
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
      set line [format "%-40s" $pin_name]
      dict for {clock corners} $arrivals {
        dict for {corner time} $corners {
          append line [format "  %s %s %.1f" $clock $corner [to_ps $time]]
        }
      }
      puts $out $line
    }
  }
  close $out
}
