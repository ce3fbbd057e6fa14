# Shared by every mode of merganser_oeq (ps, fF)

# Cells and pins by their RTL path. Synthesis joins the levels that it flattens with '.' and keeps
# '/' above the modules that it keeps, so each separator in the path matches either.
# A register can also go by its output net's name, so a path may list several names.
proc rtl_cells { paths } {
  set cells {}
  foreach path $paths {
    lappend cells {*}[get_cells -quiet [string map { / ? } $path]]
  }
  if { [llength $cells] == 0 } {
    error "no cell matches $paths"
  }
  return $cells
}

proc rtl_pins { path } {
  set instance [file dirname $path]
  set pins [get_pins -quiet "[string map { / ? } $instance]/[file tail $path]"]
  if { [llength $pins] == 0 } {
    error "no pin matches $path"
  }
  return $pins
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only
set typical_only [get_lib_cells { */fakeregfile_128x64 */fakeram_256x64 */fakeram_32x46 }]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Drivers and loads of the neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
