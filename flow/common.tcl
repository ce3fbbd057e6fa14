# Shared set-up of every openroad stage

set_thread_count 8
set flow_dir build/flow
set asap7_dir $::env(FLOW_HOME)/platforms/asap7

proc load_stage { db_file { read_constraints 1 } } {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $db_file

  if { $read_constraints } {
    read_sdc $::env(FLOW_SDC)
  }
  source $::asap7_dir/setRC.tcl
  if { [llength [[block] getTrackGrids]] > 0 } {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }

  # The platform gives M8 and M9 no resistance, which stops the power grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
  set_dont_use $::env(DONT_USE_LIST)
}

proc block { } {
  return [ord::get_db_block]
}

proc save_stage { name } {
  write_db $::flow_dir/$name.odb
}
