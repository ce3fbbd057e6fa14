source flow/common.tcl
set ::clock_tree_built 1
load_stage $flow_dir/5_6_closure.odb

# Fill every row gap, with the filler of each Vt; taps stay
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Verilog keeps cells and wires in one namespace, so a net named like an instance (the macro clock
# buffers and their nets) takes a suffix
set renamed 0
foreach net [[block] getNets] {
  if { [[block] findInst [$net getName]] ne "NULL" && [llength [$net getBTerms]] == 0 } {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "fill: $renamed nets renamed apart from their instances"

save_stage 6_final
write_def $flow_dir/6_final.def

# Netlist without taps and fill
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in { CORE_SPACER CORE_WELLTAP } || [$master isEndCap] } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $flow_dir/6_final.v

# One extraction of the final wires for the reports and the hand-off, made last because the extractor
# drops the router's patches from the database in memory
source flow/clock_tools.tcl
extract_routed $flow_dir/6_final.spef
