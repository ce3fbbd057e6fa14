# merganser_oeq sign-off constraints, scan shift (ps, fF)

source constraints/merganser_oeq_common.tcl
source /opt/signoff/sdc.tcl

# Scan clock
create_clock -name scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks scan]
set_clock_uncertainty -hold 8 [get_clocks scan]

# Test mode: every tree runs from clk_scan through the test mux at its root
set_case_analysis 1 [get_ports scan_mode]

# The functional clocks are stopped during shift, and the test muxes take clk_scan in their place
set_case_analysis 0 [get_ports { clk_obs_a clk_obs_b clk_tx clk_fab }]

# Shift: SE is held at 1 on the scan flops only. The scan_en port stays free because it is also the
# test enable of every clock gate, and a gate whose SE is held at 1 passes no rising edge in the timer.
set scan_flops [get_cells -quiet * -filter "ref_name =~ SDFH*"]
if { [llength $scan_flops] == 0 } {
  error "shift mode needs the netlist after the scan flop swap, and this one has no SDFH cell"
}
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "direction == input && name == SE"]

# Every scan flop must shift on clk_scan
set unclocked {}
foreach pin [get_pins -of_objects $scan_flops -filter "name == CLK"] {
  if { [llength [get_property $pin clocks]] == 0 } {
    lappend unclocked [get_full_name $pin]
  }
}
if { [llength $unclocked] } {
  error "[llength $unclocked] scan flops have no clock in shift, for example [lrange $unclocked 0 4]"
}

# Test ports, north edge
#
# The tester drives and strobes the scan ports on clk_scan and keeps 3 ns of the 10 ns period for its
# own pads and wiring on each side, so the block gets 7 ns. Hold is taken at 0 ps against the mean
# register clock, as on the functional ports.
set scan_edge [at_mean_arrival scan]
set test_in [get_ports { scan_in[*] scan_en }]
set_input_delay {*}$scan_edge -max 3000 $test_in
set_input_delay {*}$scan_edge -min 0 $test_in
set_output_delay {*}$scan_edge -max 3000 [get_ports scan_out[*]]
set_output_delay {*}$scan_edge -min 0 [get_ports scan_out[*]]

# Functional ports
#
# They move with the shift (outputs) or reach only D pins that SE deselects (inputs). They are timed
# against clk_scan with the budget of the test ports, so none needs an exception.
set functional_in [get_ports { obs_data[*] obs_valid tx_in_data[*] tx_in_valid fab_in_data[*] fab_in_valid fab_out_ready }]
set functional_out [get_ports { res_data[*] res_valid tx_out_data[*] tx_out_valid fab_out_data[*] fab_out_valid fab_in_ready }]
set_input_delay {*}$scan_edge -max 3000 $functional_in
set_input_delay {*}$scan_edge -min 0 $functional_in
set_output_delay {*}$scan_edge -max 3000 $functional_out
set_output_delay {*}$scan_edge -min 0 $functional_out

# Reset ports
#
# The resets are asynchronous and are released through the reset synchronizers, which run on clk_scan
# in this mode, so only the wire to them is bounded, by the scan period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports { rst_obs_n rst_tx_n rst_fab_n }] -to [get_clocks scan]
# The removal check of an asynchronous reset has no meaning against an outside source
set_false_path -hold -from [get_ports { rst_obs_n rst_tx_n rst_fab_n }]
