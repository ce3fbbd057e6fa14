source flow/common.tcl
load_stage $flow_dir/1_synth.odb

source flow/scan_swap.tcl

# Outline
set margin $::env(CORE_MARGIN)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
initialize_floorplan -site asap7sc7p5t \
  -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]"
source $asap7_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source flow/macros.tcl
source flow/pins.tcl

# One tie cell for each SI pin, so that the tie net does not pull the flops together
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L

save_stage 2_1_floorplan
