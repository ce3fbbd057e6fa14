# Scan chains of a flat netlist, traced from each scan_in through buffers and inverters to its scan_out
# usage: tclsh tests/scan/trace_chains.tcl NETLIST CHAINS_SVH

lassign $argv netlist_file output_file
set input [open $netlist_file]
set text [read $input]
close $input

# Statements, with comments and escaped-name markers taken off
regsub -all {//[^\n]*} $text {} text
regsub -all {/\*.*?\*/} $text {} text
proc net_name { name } {
  return [string trimleft [string trim $name] "\\"]
}

set loads {}
set masters {}
set outputs {}
foreach statement [split $text ";"] {
  set statement [string trim [string map {"\n" " "} $statement]]
  if { [regexp {^assign\s+(\S+)\s*=\s*(.+)$} $statement -> target source] } {
    dict lappend loads [net_name $source] [list assign [net_name $target] A]
    continue
  }
  if { ![regexp {^([A-Za-z_]\w*)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master instance connections] } {
    continue
  }
  if { $master in { module input output inout wire reg } } {
    continue
  }
  set instance [net_name $instance]
  dict set masters $instance $master
  foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $connections] {
    if { $net eq "" } {
      continue
    }
    if { $pin in { Y QN Q GCLK L H } } {
      dict set outputs $instance $pin [net_name $net]
    } else {
      dict lappend loads [net_name $net] [list $instance $pin]
    }
  }
}

# The next chain element after a net: an SI pin or a scan_out port, with the inversions on the way
proc next_stage { net } {
  set found {}
  set nets [list [list $net 0]]
  while { $nets ne {} } {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    if { [regexp {^scan_out\[\d+\]$} $net] } {
      lappend found [list port $net $inverted]
    }
    if { ![dict exists $::loads $net] } {
      continue
    }
    foreach load [dict get $::loads $net] {
      lassign $load instance pin
      if { $instance eq "assign" } {
        lappend nets [list $pin $inverted]
        continue
      }
      set master [dict get $::masters $instance]
      if { [string match SDFH* $master] && $pin eq "SI" } {
        lappend found [list flop $instance $inverted]
      } elseif { [regexp {^(BUF|HB)} $master] && $pin eq "A" } {
        lappend nets [list [dict get $::outputs $instance Y] $inverted]
      } elseif { [string match INV* $master] && $pin eq "A" } {
        lappend nets [list [dict get $::outputs $instance Y] [expr { !$inverted }]]
      }
    }
  }
  return $found
}

set scan_flops [llength [lsearch -all -glob [dict values $masters] SDFH*]]
set faults {}
set lengths {}
set inversions {}
set on_chain 0
for { set chain 0 } { [dict exists $loads "scan_in\[$chain\]"] || $chain < 16 } { incr chain } {
  set net "scan_in\[$chain\]"
  set length 0
  set inverted 0
  while 1 {
    set found [next_stage $net]
    if { [llength $found] != 1 } {
      lappend faults "chain $chain reaches [llength $found] elements after $length flops: [lrange $found 0 3]"
      break
    }
    lassign [lindex $found 0] kind name stage_inverted
    set inverted [expr { $inverted ^ $stage_inverted }]
    if { $kind eq "port" } {
      if { $name ne "scan_out\[$chain\]" } {
        lappend faults "chain $chain ends at $name"
      }
      break
    }
    if { [incr length] > $scan_flops } {
      lappend faults "chain $chain loops"
      break
    }
    # SDFH has only QN, so every flop inverts
    set inverted [expr { !$inverted }]
    set net [dict get $outputs $name QN]
  }
  lappend lengths $length
  lappend inversions $inverted
  incr on_chain $length
  if { $length == 0 } {
    lappend faults "chain $chain holds no scan flop"
  }
}

puts "chains: [llength $lengths], lengths $lengths, $on_chain of $scan_flops scan flops on a chain"
if { $on_chain != $scan_flops } {
  lappend faults "[expr { $scan_flops - $on_chain }] scan flops on no chain"
}
if { $faults ne {} } {
  foreach fault [lrange $faults 0 9] {
    puts "FAIL $fault"
  }
  exit 1
}

set output [open $output_file w]
puts $output "chain_count = [llength $lengths];"
foreach length $lengths inverted $inversions chain [lsearch -all $lengths *] {
  puts $output "chain_length\[$chain\] = $length;"
  puts $output "chain_inverts\[$chain\] = $inverted;"
}
close $output
