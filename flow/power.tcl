source flow/common.tcl
load_stage $flow_dir/2_1_floorplan.odb

# Taps every 25 um, end caps on every row segment
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

source flow/tx_columns.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid, M1 and M2 rails up to the M9 supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $::env(PDN_M7_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch $::env(PDN_M8_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch $::env(PDN_M9_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V8 arrays at the default pitch break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: their M4 supply pins meet the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -halo {2 2 2 2} \
  -cells {fakeregfile_128x64 fakeram_256x64}
add_pdn_connect -grid macros -layers {M4 M5}

# The coefficient store gets its own M5 to M7 straps, joined to the core grid's M8. With the core
# straps alone only one M5 strap of each net crossed this 6 um wide macro, and its ground dropped
# 3.6% (r09). Its own M7 is needed, because the core M7 at 10.8 um can miss it. The other macros
# keep the core straps, since the same straps over the capture buffers overflowed the global route
# in the middle capture channel (r10).
define_pdn_grid -name coefficient_store -voltage_domains CORE -macro -halo {2 2 2 2} \
  -cells {fakeram_32x46}
add_pdn_stripe -grid coefficient_store -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_MACRO_M5_PITCH) -offset 0.3
add_pdn_stripe -grid coefficient_store -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_MACRO_M6_PITCH) -offset 0.5
add_pdn_stripe -grid coefficient_store -layer M7 -width 0.544 -spacing 0.096 -pitch $::env(PDN_MACRO_M7_PITCH) -offset 1.0
add_pdn_connect -grid coefficient_store -layers {M4 M5}
add_pdn_connect -grid coefficient_store -layers {M5 M6}
add_pdn_connect -grid coefficient_store -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid coefficient_store -layers {M7 M8}

pdngen
global_connect

save_stage 2_2_power
