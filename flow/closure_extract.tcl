# Extraction of the rerouted wires for the closure sessions (flow/closure.sh). Vt swaps keep every wire,
# so this one extraction serves every session of the stage.
source flow/closure_lib.tcl
read_db $::env(CLOSE_DB)
source flow/clock_tools.tcl
extract_routed $close_dir/routed.spef
