# Clock latency of every register in one mode at one corner, written for scripts/clock_tree_check.tcl.
# One corner a session, because with several loaded a generated clock's latency mixes them.

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set db_file [expr { [info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/flow/6_final.odb" }]
set out_dir [expr { [info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : "build/own/clock" }]
set asap7_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir
set result [open $out_dir/$mode.$corner.tsv w]

# Every line of the result is read by the check, and a session that stops early leaves no "end" line
proc record { args } {
  puts $::result [join $args "\t"]
  flush $::result
}

set library_variable [dict get { slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES } $corner]
define_corners $corner
foreach lib $::env($library_variable) {
  read_liberty -corner $corner $lib
}
read_db $db_file
source $asap7_dir/setRC.tcl
set block [ord::get_db_block]

# The tree is counted as built when no register clock net drives more sinks than a clock tree leaf
set max_leaf_sinks 64
set widest 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![regexp {^(SDF|DFF|DHL|DLL)} [$master getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { $net ne "NULL" && [$net getITermCount] - 1 > $widest } {
    set widest [expr { [$net getITermCount] - 1 }]
  }
}
record tree $widest $max_leaf_sinks

# Parasitics: extracted from the routed wires, else estimated from placement, which the check refuses
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
# The extraction is written once by scripts/clock_extract.tcl
if { $routed } {
  set spef $out_dir/[file rootname [file tail $db_file]].spef
  if { ![file exists $spef] } {
    error "$spef is missing"
  }
  read_spef $spef
  record parasitics extracted $spef
} else {
  record parasitics estimated placement
}

read_sdc constraints/merganser_oeq_$mode.sdc
set_propagated_clock [all_clocks]

# Latencies are nominal. The sign-off timing applies the 5% derate on top, so it is taken off here.
unset_timing_derate
if { !$routed } {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Each register's latency is the late arrival of the rising edge at its clock pin, less the time of
# the source edge, so that a tree with inverters counts from the edge that reaches the register.
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } {
      lappend macro_masters [$master getName]
    }
  }
}
set skipped_macros 0
foreach pin [sta::all_registers -clock_pins] {
  set master_name [get_property [$pin instance] ref_name]
  if { $master_name in $macro_masters } {
    incr skipped_macros
    continue
  }
  if { ![regexp {^(SDFH|DFFH|DFFASRH)} $master_name] } {
    error "[get_full_name $pin] is on $master_name, which is not a rising-edge flop"
  }
  set vertex [lindex [$pin vertices] 0]
  set latest {}
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> corner clock mark kind] } {
      continue
    }
    if { $kind eq "ideal" } {
      error "clock $clock is ideal at [get_full_name $pin]"
    }
    set edge_time [[sta::find_clock $clock] time [expr { $mark eq "^" ? "rise" : "fall" }]]
    set latency [expr { ([$path arrival] - $edge_time) * 1e12 }]
    set key [list $clock $corner]
    if { ![dict exists $latest $key] || $latency > [dict get $latest $key] } {
      dict set latest $key $latency
    }
  }
  $paths finish
  dict for {key latency} $latest {
    record latency {*}$key [format %.1f $latency] [get_full_name $pin]
  }
}
record macros $skipped_macros
record end
close $result
