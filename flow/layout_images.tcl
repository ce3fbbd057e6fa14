# Pictures of the final layout: the routed block, and the clock trees on it and as latency charts

source flow/common.tcl
set ::clock_tree_built 1
load_stage $flow_dir/6_final.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc save_views { } {
  set path [file normalize $::flow_dir]
  set die [[block] getDieArea]
  set resolution [expr { [ord::dbu_to_microns [$die dx]] / 1600.0 }]

  # Routed block with the power grid above M6 hidden, so the signal layers show
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Layers/V7" visible false
  gui::set_display_controls "Layers/V8" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::fit
  save_image -resolution $resolution $path/6_final.png

  # Clock nets alone over the cells
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  save_image -resolution $resolution $path/6_final_clocks.png

  # Floorplan: macros, placed cells and the top supply straps (M8, M9), without signal or clock
  # wires and without the lower grid, which would hide the cells
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  foreach layer { M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 } {
    gui::set_display_controls "Layers/$layer" visible false
  }
  foreach layer { M8 M9 V8 } {
    gui::set_display_controls "Layers/$layer" visible true
  }
  save_image -resolution $resolution $path/6_final_floorplan.png

  foreach clock { core tx fab } {
    save_clocktree_image -width 1600 -height 900 -scene slow -clock $clock $path/6_final_tree_$clock.png
  }
}

gui::show save_views false
