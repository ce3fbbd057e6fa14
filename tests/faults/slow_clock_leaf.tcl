# deliberate test bug: one leaf buffer of the core tree becomes a weak hold buffer

read_db build/flow/6_final.odb
set block [ord::get_db_block]

# First core leaf by name, so that every run damages the same buffer
set leaf_nets {}
foreach net [$block getNets] {
  if { [string match clknet_leaf_*_clk_core_root_regs [$net getName]] } {
    lappend leaf_nets [$net getName]
  }
}
set net [$block findNet [lindex [lsort -dictionary $leaf_nets] 0]]
set buffer [[$net getFirstOutput] getInst]
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
puts "slow_clock_leaf: [$buffer getName] ([[$buffer getMaster] getName]) on [$net getName], [expr { [$net getITermCount] - 1 }] sinks, becomes [$weak getName]"
$buffer swapMaster $weak

write_db build/flow/6_final.odb
