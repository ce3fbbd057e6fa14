# Static IR drop estimate at the typical corner, with the specification's macro power

set_thread_count 8
set flow_dir build/flow
set asap7_dir $::env(FLOW_HOME)/platforms/asap7
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
read_db $flow_dir/3_place.odb
read_sdc $::env(FLOW_SDC)
source $asap7_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
estimate_parasitics -placement

# Standard cells switch at an input activity of 0.2, and each macro draws the specification's power
set_power_activity -input -activity 0.2
report_power
set macro_power {}
set limits [open signoff/merganser_oeq.limits.toml]
foreach line [split [read $limits] "\n"] {
  if { [regexp {^macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> name milliwatts] } {
    dict set macro_power $name [expr { $milliwatts / 1000.0 }]
  }
}
close $limits
if { [dict size $macro_power] != 3 } {
  error "expected the power of three macros in the limits, found: $macro_power"
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $macro_power $master] } {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

file mkdir $flow_dir/reports
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $flow_dir/reports/ir_$net.csv
}
