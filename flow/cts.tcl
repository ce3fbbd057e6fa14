source flow/common.tcl
load_stage $flow_dir/4_1_scan.odb
source flow/clock_tools.tcl

# Clock ports that still drive a test mux directly get a buffer at the pin. It drives the long wire
# from the west edge (clk_tx) and gives each port its own buffer.
foreach port { clk_tx clk_fab } {
  set net [[[block] findBTerm $port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set direct 1
    }
  }
  if { !$direct } {
    continue
  }
  set loads [net_loads $net]
  set pin_box [[lindex [[[block] findBTerm $port] getBPins] 0] getBBox]
  set buffer [insert_buffer -load_pins $loads -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered]
  sort_loads_of $buffer
}

# Macro clock pins off the tree. The builder would balance them with the flops, and their 50 ps
# of hold would then be met by buffers on every input instead of by an earlier clock.
set macro_clocks {}
foreach inst [[block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set domain ""
    foreach driver [[$iterm getNet] getITerms] {
      if { [$driver isOutputSignal] } {
        set domain [domain_of_driver [$driver getInst]]
      }
    }
    if { $domain eq "" } {
      error "[$inst getName] has its clock from outside the test muxes"
    }
    dict lappend macro_clocks $domain $iterm
  }
}
dict for {domain iterms} $macro_clocks {
  foreach iterm $iterms {
    $iterm disconnect
  }
  puts "clock tree: [llength $iterms] macro clock pins of $domain taken off the tree"
}

# Register trees on M5 wire, SLVT buffers. With LVT the core tree alone came to 386 ps before routing,
# over its 380 ps target with no room left for the root delay. Leaf clusters are kept small, because
# leaves 50 um wide reached 145 ps of slew at TT once routed.
set_wire_rc -clock -layer M5
set buffers { BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL }
unset_dont_use $buffers
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $buffers -sink_clustering_enable -balance_levels \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Root delays for the insertion targets at the slow corner
pad_root core $::env(CORE_LATENCY_GOAL)
pad_root tx $::env(TX_LATENCY_GOAL)

# fab has no target of its own. Its root gets the delay that lines it up with the other trees on
# clk_scan, so that shift needs no padding there.
set scan_means [scan_arrival_by_domain]
set fab_goal [expr { ([dict get $scan_means core] + [dict get $scan_means tx]) / 2.0 }]
pad_root fab [expr { [mean_clock_arrival fab slow] + $fab_goal - [dict get $scan_means fab] }]

# Shift: pad the clk_scan branch of each early tree to the latest one
pad_scan_branches

# Macro branches: a net of each tree's macro clock pins, driven from its test mux output. The next
# stage builds and delays them, in a session of its own because a second tree build in one session
# stops in the buffer characterization (CTS-0065).
set db [ord::get_db]
dict for {domain iterms} $macro_clocks {
  set mux [test_mux $domain]
  set root [odb::dbInst_create [block] [$db findMaster BUFx4_ASAP7_75t_L] clk_${domain}_macro_root]
  $root setLocation {*}[$mux getLocation]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect [[$mux findITerm Y] getNet]
  set net [odb::dbNet_create [block] clk_${domain}_macros]
  [$root findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
}

detailed_placement
global_connect
save_stage 4_2_tree
