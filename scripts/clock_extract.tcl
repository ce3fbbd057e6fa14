# Parasitics of the final database for scripts/clock_tree.tcl

set db_file [expr { [info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/flow/6_final.odb" }]
set out_dir [expr { [info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : "build/own/clock" }]
set asap7_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
read_db $db_file
source $asap7_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $out_dir/[file rootname [file tail $db_file]].spef
