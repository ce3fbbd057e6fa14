# One session of the closure stage (flow/closure.sh): one mode at one corner on the routed database.
#   CLOSE_STEP    trim, hold or setup
#   CLOSE_MODE    wide, narrow or shift
#   CLOSE_CORNER  SS or FF
#   CLOSE_DB      database to time
#   CLOSE_OUT     file of swaps that the step proposes
#   CLOSE_MARGIN  ps; for trim, the ps by which the narrow mode's core mean exceeds the wide mode's
#   CLOSE_KEEP    files of earlier swaps, whose cells this step leaves alone (hold and setup)
source flow/closure_lib.tcl

set step $::env(CLOSE_STEP)
set mode $::env(CLOSE_MODE)
set corner $::env(CLOSE_CORNER)
set out_file $::env(CLOSE_OUT)
set margin $::env(CLOSE_MARGIN)
set keep [swapped_names $::env(CLOSE_KEEP)]
open_view $mode $corner $::env(CLOSE_DB) $close_dir/routed.spef

proc worst { side } {
  return [format %.1f [to_ps [sta::worst_slack_cmd $side]]]
}
puts "closure: $step in $mode at $corner, worst setup [worst max] ps, hold [worst min] ps"

switch $step {
  measure {
    # The mean insertion of each tree in this mode, for the trim in the wide mode
    unset_timing_derate
    set out [open $out_file w]
    foreach clock { core tx } {
      puts $out "$clock [format %.2f [register_mean $clock]]"
    }
    close $out
  }

  trim {
    # Insertion on target. A Vt swap of a root delay cell moves every register of its tree alike, and
    # a swap on the macro branch's root moves its macros; the two are chosen together so that the
    # macros keep their lead on the registers. The core target is met halfway between the wide and
    # narrow means, which differ only above the rate mux. Each swap's effect is measured alone, and
    # the best combination is taken on the sum of the effects, then measured.
    unset_timing_derate
    set targets [dict create core [expr { 380.0 - $margin / 2.0 }] tx 350.0]
    set swaps {}
    dict for { clock target } $targets {
      set registers {}
      set macros {}
      foreach inst [[block] getInsts] {
        set name [$inst getName]
        if { [string match clk_${clock}_delay_* $name] } {
          lappend registers $name
        } elseif { [string match clk_${clock}_macro_root $name] || [string match clk_${clock}_macro_delay_* $name] } {
          lappend macros $name
        }
      }
      if { $registers eq {} || $macros eq {} } {
        error "closure: the $clock tree has no root delay cell ($registers) or macro root ($macros)"
      }
      set register_start [register_mean $clock]
      set macro_start [macro_mean $clock]
      puts [format "closure: %s registers %.1f ps (target %.1f), macros %.1f ps" $clock $register_start $target $macro_start]

      # Each cell's choices: its own flavour and the twins one step either side, with their effects
      set choices {}
      foreach name [concat $registers $macros] {
        set inst [[block] findInst $name]
        set own [[$inst getMaster] getName]
        set options [list [list $own 0.0 0.0]]
        foreach direction { -1 1 } {
          set twin [vt_twin $own $direction]
          if { $twin eq "" } {
            continue
          }
          swap_cell $name $twin
          set register_shift [expr { [register_mean $clock] - $register_start }]
          set macro_shift [expr { [macro_mean $clock] - $macro_start }]
          swap_cell $name $own
          lappend options [list $twin $register_shift $macro_shift]
          puts [format "closure:   %s as %s moves the registers %+.1f ps and the macros %+.1f ps" \
            $name $twin $register_shift $macro_shift]
        }
        lappend choices [list $name $options]
      }

      # Every combination, scored by how far the registers land from the target and how far the
      # macros move apart from the registers
      set best ""
      set combinations [list [list {} 0.0 0.0]]
      foreach choice $choices {
        lassign $choice name options
        set next {}
        foreach combination $combinations {
          lassign $combination picks register_shift macro_shift
          foreach option $options {
            lassign $option master r m
            lappend next [list [concat $picks [list [list $name $master]]] \
              [expr { $register_shift + $r }] [expr { $macro_shift + $m }]]
          }
        }
        set combinations $next
      }
      foreach combination $combinations {
        lassign $combination picks register_shift macro_shift
        set score [expr { abs($register_start + $register_shift - $target) + abs($macro_shift - $register_shift) }]
        if { $best eq "" || $score < [lindex $best 0] - 1e-9 } {
          set best [list $score $picks]
        }
      }
      foreach pick [lindex $best 1] {
        lassign $pick name master
        set inst [[block] findInst $name]
        set own [[$inst getMaster] getName]
        if { $master ne $own } {
          swap_cell $name $master
          lappend swaps [list $name $own $master]
        }
      }
      puts [format "closure: %s registers %.1f ps after the trim (target %.1f), macros %.1f ps" $clock \
        [register_mean $clock] $target [macro_mean $clock]]
    }
    write_swaps $out_file $swaps
  }

  hold {
    # Hold below the margin at the fast corner. Cells on the worst path to each such endpoint are
    # made one Vt step slower, from the endpoint back to the launching register, each kept only where
    # the endpoint gains, until the margin is met. Macros, clock gates and the clock tree are left as
    # they are, and so are cells that a setup swap made faster.
    set ends [sta::find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack]
    puts "closure: [llength $ends] endpoints under $margin ps of hold"
    # The path objects die with the first swap, so each endpoint's pin, slack and candidates are
    # taken first. Pins stay valid through a swap, which keeps the instance's terminals.
    set work {}
    foreach end $ends {
      set endpoint [$end pin]
      set slack [to_ps [$end slack]]
      # The path's pins run from the endpoint back to the launching register or port, then on
      # through the clock tree, which is left alone
      set candidates {}
      foreach pin [lrange [[$end path] pins] 1 end] {
        if { [$pin is_top_level_port] } {
          break
        }
        set inst [instance_of $pin]
        set master [[$inst getMaster] getName]
        if { [[$inst getMaster] isBlock] || [regexp {^(DHL|DLL|ICG)} $master] } {
          break
        }
        # The launching register comes last: a slower clock-to-output serves a path with no cell
        # between two registers, such as a scan connection
        if { [regexp {^(SDF|DFF)} $master] } {
          if { [sta::pin_direction $pin] eq "output" && ![dict exists $keep [$inst getName]]
               && [lsearch -exact $candidates [$inst getName]] < 0 } {
            lappend candidates [$inst getName]
          }
          break
        }
        if { [sta::pin_direction $pin] ne "output" || [dict exists $keep [$inst getName]] } {
          continue
        }
        if { [lsearch -exact $candidates [$inst getName]] < 0 } {
          lappend candidates [$inst getName]
        }
      }
      lappend work [list $endpoint $slack $candidates]
    }

    set swaps {}
    set short 0
    foreach item $work {
      lassign $item endpoint slack candidates
      set name [get_full_name $endpoint]
      # An earlier endpoint's swaps may have mended this one
      set slack [to_ps [[lindex [sta::find_timing_paths -to [list $endpoint] -path_delay min -group_path_count 1 \
        -endpoint_path_count 1] 0] slack]]
      if { $slack >= $margin } {
        continue
      }
      set start $slack
      foreach cell $candidates {
        set inst [[block] findInst $cell]
        set own [[$inst getMaster] getName]
        set twin [vt_twin $own 1]
        if { $twin eq "" } {
          continue
        }
        swap_cell $cell $twin
        set paths [sta::find_timing_paths -to [list $endpoint] -path_delay min -group_path_count 1 -endpoint_path_count 1]
        set after [to_ps [[lindex $paths 0] slack]]
        if { $after > $slack + 0.05 } {
          lappend swaps [list $cell $own $twin]
          dict set keep $cell 1
          set slack $after
        } else {
          swap_cell $cell $own
        }
        if { $slack >= $margin } {
          break
        }
      }
      if { $slack < $margin } {
        incr short
      }
      puts [format "closure:   %s hold %.1f -> %.1f ps" $name $start $slack]
    }
    puts "closure: [llength $swaps] cells slowed, $short endpoints still under $margin ps"
    write_swaps $out_file $swaps
  }

  setup {
    # Setup below the margin at the slow corner, by the resizer's Vt swaps alone. Cells that a hold
    # swap made slower are kept as they are. The resizer's own swaps destroy the wires of every net on
    # the swapped cells, so this session only lists them, and flow/closure_apply.tcl makes them by odb.
    # A hold swap on a cell whose setup slack here is under the margin is taken back, and its cell
    # is listed so that later rounds leave it alone. Every other cell that a hold swap made slower
    # is kept from the resizer.
    set swaps {}
    foreach file $::env(CLOSE_KEEP) {
      foreach swap [read_swaps $file] {
        lassign $swap name old new
        set inst [[block] findInst $name]
        if { [[$inst getMaster] getName] ne $new } {
          continue
        }
        set output [get_pins -quiet -of_objects [sta_cell $inst] -filter "direction == output"]
        set slack [get_property [lindex $output 0] slack_max]
        if { $slack ne "" && $slack < $margin } {
          swap_cell $name $old
          lappend swaps [list $name $new $old]
          puts [format "closure:   hold swap of %s taken back, %.1f ps of setup through it" $name $slack]
        } else {
          $inst setDoNotTouch 1
        }
      }
    }
    set masters {}
    foreach inst [[block] getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    unset_dont_use [get_lib_cells */SDFH*]
    global_route -start_incremental
    repair_timing -setup -sequence vt_swap -setup_margin $margin -repair_tns 100
    foreach inst [[block] getInsts] {
      set name [$inst getName]
      if { ![dict exists $masters $name] } {
        error "closure: the resizer added $name, which a Vt swap never does"
      }
      set old [dict get $masters $name]
      set new [[$inst getMaster] getName]
      if { $old ne $new } {
        if { [$inst isDoNotTouch] } {
          error "closure: the resizer swapped $name, which was to be kept"
        }
        lappend swaps [list $name $old $new]
      }
    }
    puts "closure: [llength $swaps] cells swapped for setup"
    write_swaps $out_file $swaps
  }

  check {
    # Worst slack and the endpoints under each margin, for the stage's summary
    lassign [split $margin ,] setup_margin hold_margin
    set setup_under [llength [sta::find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $setup_margin]]
    set hold_under [llength [sta::find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $hold_margin]]
    set out [open $out_file w]
    puts $out [format "%-6s %-2s setup %8.1f ps (%d under %s)  hold %8.1f ps (%d under %s)" $mode $corner \
      [worst max] $setup_under $setup_margin [worst min] $hold_under $hold_margin]
    close $out
  }

  default {
    error "closure: unknown step $step"
  }
}
