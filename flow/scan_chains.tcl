source flow/common.tcl
load_stage $flow_dir/3_place.odb

set chain_count [llength [lsearch -all -glob [lmap bterm [[block] getBTerms] { $bterm getName }] {scan_in\[*\]}]]

# Scan flops of each tree, found from its test mux through the clock gates
proc tree_flops { domain } {
  set mux ""
  foreach inst [[block] getInsts] {
    if { [string match "u_test_mux_${domain}?u_mux" [$inst getName]] } {
      set mux $inst
    }
  }
  if { $mux eq "" } {
    error "no test clock mux for $domain"
  }
  set flops {}
  set nets [list [[$mux findITerm Y] getNet]]
  while { $nets ne {} } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDFH* $master] && $pin eq "CLK" } {
        lappend flops $inst
      } elseif { ([string match ICG* $master] && $pin eq "CLK") || [regexp {^(BUF|CLKBUF)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

set domains { core tx fab }
set total 0
foreach domain $domains {
  set flops($domain) [tree_flops $domain]
  incr total [llength $flops($domain)]
}
set all_scan 0
foreach inst [[block] getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr all_scan
  }
}
if { $total != $all_scan } {
  error "$all_scan scan flops, but only $total found under the three test muxes"
}

# Chains per tree in proportion to its flops, at least one each, by largest remainder
set given 0
set remainders {}
foreach domain $domains {
  set share [expr { double($chain_count) * [llength $flops($domain)] / $total }]
  set chains($domain) [expr { max(1, int($share)) }]
  incr given $chains($domain)
  lappend remainders [list $domain [expr { $share - int($share) }]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if { $given >= $chain_count } {
    break
  }
  incr chains([lindex $entry 0])
  incr given
}
if { $given != $chain_count } {
  error "could not share $chain_count chains among $domains"
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Order by location: columns 8 um wide, the chain running south in one column and north in the next.
# The columns are taken toward the chain's scan_out pin, and the last one runs north, so that the
# chain ends close to its pin.
proc column_order { flops port_x } {
  set width [ord::microns_to_dbu 8.0]
  set columns {}
  set sum_x 0
  foreach flop $flops {
    lassign [centre $flop] x y
    dict lappend columns [expr { $x / $width }] [list $y $x $flop]
    incr sum_x $x
  }
  set toward_east [expr { $sum_x / [llength $flops] < $port_x }]
  set keys [lsort -integer {*}[expr { $toward_east ? "-increasing" : "-decreasing" }] [dict keys $columns]]
  set south [expr { [llength $keys] % 2 == 0 }]
  set order {}
  foreach column $keys {
    set sorted [lsort -integer -index 1 [dict get $columns $column]]
    set sorted [lsort -integer -index 0 {*}[expr { $south ? "-decreasing" : "-increasing" }] $sorted]
    lappend order {*}[lmap entry $sorted { lindex $entry 2 }]
    set south [expr { !$south }]
  }
  return $order
}

proc by_x { flops } {
  return [lmap entry [lsort -integer -index 0 [lmap flop $flops { list [lindex [centre $flop] 0] $flop }]] {
    lindex $entry 1
  }]
}

# A chain must not end on the first stage of a synchronizer, whose output then reaches scan_out
proc first_stage { flop } {
  return [string match *u_sync*stage1* [$flop getName]]
}

set chain 0
set chain_list {}
foreach domain $domains {
  set sorted [by_x $flops($domain)]
  set count [llength $sorted]
  for { set strip 0 } { $strip < $chains($domain) } { incr strip } {
    set first [expr { $strip * $count / $chains($domain) }]
    set last [expr { ($strip + 1) * $count / $chains($domain) - 1 }]
    set members [lrange $sorted $first $last]
    set out_box [[lindex [[[block] findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set order [column_order $members [$out_box xMin]]
    set index [expr { [llength $order] - 1 }]
    while { $index >= 0 && [first_stage [lindex $order $index]] } {
      incr index -1
    }
    if { $index >= 0 } {
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    if { [first_stage [lindex $order end]] } {
      error "chain $chain ends on a synchronizer's first stage"
    }
    lappend chain_list [list $chain $domain $order]
    incr chain
  }
}

# Stitch: scan_in through a new buffer to the first SI, each QN to the next SI, and the last QN to the
# buffer that already drives scan_out
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set freed_ties {}
proc take_si { flop net } {
  set si [$flop findITerm SI]
  set old [$si getNet]
  if { $old ne "NULL" } {
    $si disconnect
    foreach iterm [$old getITerms] {
      if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        lappend ::freed_ties [$iterm getInst]
      }
    }
  }
  $si connect $net
}

proc output_net { flop } {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [block] "[$flop getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

set report [open $flow_dir/reports/scan_chains.rpt w]
puts $report [format "%-6s %-5s %7s %9s  %-50s %s" chain tree flops length_um first last]
foreach entry $chain_list {
  lassign $entry chain domain order
  set in_port [[block] findBTerm "scan_in\[$chain\]"]
  set out_port [[block] findBTerm "scan_out\[$chain\]"]
  if { $in_port eq "NULL" || $out_port eq "NULL" } {
    error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }

  set in_net [$in_port getNet]
  set buffer [odb::dbInst_create [block] $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $in_net
  set buffered [odb::dbNet_create [block] "scan_in_${chain}_buffered"]
  [$buffer findITerm Y] connect $buffered
  set pin_box [[lindex [$in_port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr { [$pin_box yMin] - [ord::microns_to_dbu 3.0] }]
  $buffer setPlacementStatus PLACED

  set net $buffered
  set length 0
  set previous [list [$pin_box xMin] [$pin_box yMin]]
  foreach flop $order {
    take_si $flop $net
    set net [output_net $flop]
    lassign [centre $flop] x y
    set length [expr { $length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1]) }]
    set previous [list $x $y]
  }

  set out_net [$out_port getNet]
  set out_buffer ""
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set out_buffer [$iterm getInst]
    }
  }
  if { $out_buffer eq "" || ![string match BUF* [[$out_buffer getMaster] getName]] } {
    error "scan_out\[$chain\] is not driven by a port buffer"
  }
  set input [$out_buffer findITerm A]
  set old [$input getNet]
  $input disconnect
  foreach iterm [$old getITerms] {
    if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      lappend freed_ties [$iterm getInst]
    }
  }
  $input connect $net

  puts $report [format "%-6d %-5s %7d %9.0f  %-50s %s" $chain $domain [llength $order] [ord::dbu_to_microns $length] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# Ties that no longer drive anything
set removed 0
# By name: the handles are addresses, whose order changes from run to run
foreach tie [lsort -unique -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $freed_ties] {
  set net [[$tie findITerm [expr { [string match TIEHI* [[$tie getMaster] getName]] ? "H" : "L" }]] getNet]
  if { $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan chains: $chain_count chains over [join [lmap domain $domains { list $domain $chains($domain) }] {, }], $removed ties removed"

detailed_placement
check_placement -verbose
global_connect
save_stage 4_1_scan

puts [exec cat $flow_dir/reports/scan_chains.rpt]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
