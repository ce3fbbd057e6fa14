# Writes the parasitics that global routing estimates for a routed database, as SPEF, for a comparison
# with the extraction of the same wires (runs/r19_release.rst, item on parasitics).
#   EST_DB, EST_SPEF
source flow/common.tcl
set ::clock_tree_built 1
load_stage $::env(EST_DB)
if { ![grt::have_routes] } {
  error "$::env(EST_DB) has no global routes"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -global_routing -spef_file $::env(EST_SPEF)
