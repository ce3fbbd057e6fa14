source flow/common.tcl
load_stage $flow_dir/4_2_tree.odb
source flow/clock_tools.tcl
set_propagated_clock [all_clocks]
set db [ord::get_db]

# SLVT drivers like the register trees, so that the branches can arrive the lead ahead of them
unset_dont_use BUFx12_ASAP7_75t_SL

# Macro branches: each group of like macros on one side of the core is fed over its own wire by a
# driver at the branch root beside the test mux. The tree builder is not used here,
# because for so few and so scattered sinks it made a branch 60 ps later than the registers.
set core [[block] getCoreArea]
set middle [expr { ([$core xMin] + [$core xMax]) / 2 }]
foreach domain { core tx } {
  set root [[block] findInst clk_${domain}_macro_root]
  set trunk [[$root findITerm Y] getNet]
  set groups {}
  foreach iterm [$trunk getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set side [expr { ([$box xMin] + [$box xMax]) / 2 < $middle ? "west" : "east" }]
    dict lappend groups [[$inst getMaster] getName]_$side $iterm
  }
  dict for {group iterms} $groups {
    set driver [odb::dbInst_create [block] [$db findMaster BUFx12_ASAP7_75t_SL] clk_${domain}_macro_${group}_driver]
    $driver setLocation {*}[$root getLocation]
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $trunk
    set wire [odb::dbNet_create [block] clk_${domain}_macro_${group}_wire]
    $wire setSigType CLOCK
    [$driver findITerm Y] connect $wire

    # One buffer beside each clock pin, because a macro clock pin is a load of about 25 fF
    foreach iterm $iterms {
      set inst [$iterm getInst]
      lassign [$iterm getAvgXY] found x y
      set name [string map { / _ . _ "\\" "" "[" "" "]" "" } [$inst getName]]
      set buffer [odb::dbInst_create [block] [$db findMaster BUFx12_ASAP7_75t_SL] clk_${domain}_macro_$name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      # The net must not share the buffer's name: the parasitics reader then takes the net's nodes for
      # pins of the buffer and drops them (STA-1652 on every macro clock net until r17)
      set net [odb::dbNet_create [block] clk_${domain}_macro_${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      $iterm disconnect
      $iterm connect $net
      [$buffer findITerm A] connect $wire
    }
    puts "clock tree: $domain macro group $group, [llength $iterms] clock pins"
  }
}

# Long branch wires get repeaters
set_wire_rc -clock -layer M5
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Delay at each branch root, so the macros clock the lead ahead of the registers' mean
foreach domain { core tx } {
  pad_macro_branch $domain [expr { [mean_clock_arrival $domain slow] - $::env(MACRO_CLOCK_LEAD) }]
}

detailed_placement
global_connect
save_stage 4_3_macro_tree
