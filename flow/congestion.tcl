# Global routing of the placed design, for its congestion map

source flow/common.tcl
load_stage $flow_dir/3_place.odb
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -congestion_report_file $flow_dir/reports/3_place_congestion.rpt

proc save_congestion { } {
  set die [[block] getDieArea]
  set resolution [expr { [ord::dbu_to_microns [$die dx]] / 1600.0 }]
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::fit
  save_image -resolution $resolution [file normalize $::flow_dir]/3_place_congestion.png
}
gui::show save_congestion false
