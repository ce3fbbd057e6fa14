# Clock skew and insertion delay against the specification's targets, from scripts/clock_tree.tcl

source scripts/own_pending.tcl
set out_dir [expr { [info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : "build/own/clock" }]

# The specification's targets, in ps
set max_skew 80.0
set insertion_target { core 380.0 tx 350.0 }

# Insertion is held within 5 ps of its target, the specification's tolerance (Clock trees): the
# neighbours' flops on the buses sit at the same insertion, and the 5 ps is this block's share of the
# 8 ps hold uncertainty that the bus interfaces carry
set insertion_tolerance 5.0

set modes { wide narrow shift }
set tree_ok 1
set tree_detail {}
set parasitics_ok 1
set parasitics_detail {}
set latencies {}
foreach mode $modes {
  foreach measured_corner { slow typical fast } {
    set file_name $out_dir/$mode.$measured_corner.tsv
    if { ![file exists $file_name] } {
      result 0 clock_${mode}_$measured_corner "$file_name is missing"
      continue
    }
    set input [open $file_name]
    set complete 0
    foreach line [split [read $input] "\n"] {
      set fields [split $line "\t"]
      switch [lindex $fields 0] {
        tree {
          lassign $fields - widest limit
          if { $widest > $limit } {
            set tree_ok 0
          }
          lappend tree_detail "$mode $measured_corner: widest register clock net $widest sinks"
        }
        parasitics {
          if { [lindex $fields 1] ne "extracted" } {
            set parasitics_ok 0
          }
          lappend parasitics_detail "$mode $measured_corner: [lrange $fields 1 end]"
        }
        latency {
          lassign $fields - clock corner latency pin
          dict lappend latencies [list $mode $clock $corner] [list $latency $pin]
        }
        macros - {} {
        }
        end {
          set complete 1
        }
        default {
          result 0 clock_${mode}_$measured_corner "unread line in $file_name: $line"
        }
      }
    }
    close $input
    result $complete clock_${mode}_$measured_corner "[expr { $complete ? {measured} : {stopped before its end} }] ($file_name)"
  }
}

result $tree_ok clock_tree "a built tree leaves no more than 64 sinks on one clock net; [join $tree_detail {, }]"
result $parasitics_ok clock_parasitics "latencies on extracted parasitics; [join $parasitics_detail {, }]"

# Skew over the registers of each domain, and in shift over all of them on clk_scan
puts [format "%-7s %-6s %-8s %6s %8s %8s %8s %8s" mode clock corner flops min mean max skew]
set skew_ok {}
set insertion_ok {}
set worst_skew {}
set worst_insertion {}
foreach key [lsort [dict keys $latencies]] {
  lassign $key mode clock corner
  set values [lmap entry [dict get $latencies $key] { lindex $entry 0 }]
  set sorted [lsort -real -index 0 [dict get $latencies $key]]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set skew [expr { [lindex $high 0] - [lindex $low 0] }]
  puts [format "%-7s %-6s %-8s %6d %8.1f %8.1f %8.1f %8.1f" $mode $clock $corner [llength $values] \
    [lindex $low 0] $mean [lindex $high 0] $skew]
  set item [expr { $mode eq "shift" ? "skew_shift" : "skew_$clock" }]
  if { ![dict exists $skew_ok $item] } {
    dict set skew_ok $item 1
    dict set worst_skew $item {0 {}}
  }
  if { $skew > $max_skew } {
    dict set skew_ok $item 0
  }
  if { $skew > [lindex [dict get $worst_skew $item] 0] } {
    dict set worst_skew $item [list $skew "$mode $corner, [lindex $low 1] to [lindex $high 1]"]
  }
  if { $corner eq "slow" && $mode ne "shift" && [dict exists $insertion_target $clock] } {
    set target [dict get $insertion_target $clock]
    set item insertion_$clock
    set off [expr { $mean - $target }]
    if { ![dict exists $insertion_ok $item] } {
      dict set insertion_ok $item 1
      dict set worst_insertion $item {0 {}}
    }
    if { abs($off) > $insertion_tolerance } {
      dict set insertion_ok $item 0
    }
    if { abs($off) >= abs([lindex [dict get $worst_insertion $item] 0]) } {
      dict set worst_insertion $item [list $off [format "mean %.1f ps in %s" $mean $mode]]
    }
  }
}

dict for {item ok} $skew_ok {
  lassign [dict get $worst_skew $item] skew where
  result $ok $item [format "worst %.1f ps (at most %.0f ps) in %s" $skew $max_skew $where]
}
dict for {clock target} $insertion_target {
  set item insertion_$clock
  if { ![dict exists $insertion_ok $item] } {
    result 0 $item "no register of $clock was measured at the slow corner"
    continue
  }
  lassign [dict get $worst_insertion $item] off where
  result [dict get $insertion_ok $item] $item [format "%s, target %.0f ps within %.0f ps, %+.1f ps off" \
    $where $target $insertion_tolerance $off]
}
foreach clock { core tx fab } {
  if { ![dict exists $skew_ok skew_$clock] } {
    result 0 skew_$clock "no register of $clock was measured"
  }
}
if { ![dict exists $skew_ok skew_shift] } {
  result 0 skew_shift "no register was measured in shift"
}

puts "clock_tree_check: $failures failed"
exit [expr { $failures > 0 }]
