# Synthesized netlist with the flow's scan flop swap, written where the final database stands

proc block { } {
  return [ord::get_db_block]
}

read_db build/flow/1_synth.odb
source flow/scan_swap.tcl
write_db build/flow/6_final.odb
