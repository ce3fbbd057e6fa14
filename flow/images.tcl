# Placement pictures, drawn off screen

source flow/common.tcl
read_db $flow_dir/$::env(IMAGE_STAGE).odb

proc save_views { } {
  set path [file normalize $::flow_dir]/$::env(IMAGE_STAGE)
  set die [[block] getDieArea]
  set resolution [expr { [ord::dbu_to_microns [$die dx]] / 1600.0 }]

  # Cells and macros without the grid
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::fit
  save_image -resolution $resolution $path.png

  # Placement density
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution $resolution ${path}_density.png
}

gui::show save_views false
