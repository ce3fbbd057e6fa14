# merganser_oeq constraints for synthesis and the flow: wide mode with the test pins free (ps, fF).
# Read it once more after clock tree synthesis, with clock_tree_built set to 1 and the chains stitched,
# so that the port delays follow the tree and scan_out finds its chains. A third read stops in
# /opt/signoff/sdc.tcl, because OpenSTA can't replace a port delay that has a reference pin.

source constraints/merganser_oeq_common.tcl

# Converter clocks, both running
create_clock -name obs_a -period 904.2 [get_ports clk_obs_a]
set_clock_uncertainty -setup 27.2 [get_clocks obs_a]
set_clock_uncertainty -hold 8 [get_clocks obs_a]

create_clock -name obs_b -period 1356.3 [get_ports clk_obs_b]
set_clock_uncertainty -setup 40.7 [get_clocks obs_b]
set_clock_uncertainty -hold 8 [get_clocks obs_b]

# core is the rate mux output, from obs_a as in wide mode. Only one clock is created on the mux
# output, because the tree builder stops on two.
create_generated_clock -name core -source [get_ports clk_obs_a] -master_clock obs_a -divide_by 1 \
  [rtl_pins u_rate_ctrl/u_core_mux/u_or/Y]
set_clock_uncertainty -setup 27.2 [get_clocks core]
set_clock_uncertainty -hold 8 [get_clocks core]

# Only the obs_a side of the rate mux reaches core, as in wide mode
set_case_analysis 0 [rtl_pins u_rate_ctrl/u_core_mux/u_or/B]

# Transmit clock
create_clock -name tx -period 904.2 [get_ports clk_tx]
set_clock_uncertainty -setup 27.2 [get_clocks tx]
set_clock_uncertainty -hold 8 [get_clocks tx]

# Fabric clock
create_clock -name fab -period 2000 [get_ports clk_fab]
set_clock_uncertainty -setup 60 [get_clocks fab]
set_clock_uncertainty -hold 8 [get_clocks fab]

# Scan clock. scan_mode and scan_en stay free, so that every register is also timed on clk_scan through
# the test muxes, and the registers behind the clock gates keep their clock.
create_clock -name scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks scan]
set_clock_uncertainty -hold 8 [get_clocks scan]

# The static scan_mode selects either the functional clocks or clk_scan at every test mux, never both
set_clock_groups -logically_exclusive -group [get_clocks scan] -group [get_clocks { obs_a obs_b core tx fab }]

# Port budgets and the core period of wide mode
set observation_delay 405
set residual_delay 360
set transmit_delay 450
set core_period 904.2

source constraints/merganser_oeq_functional.tcl

# Test ports, with the budgets of the shift mode
set scan_edge [at_mean_arrival scan]
set test_in [get_ports { scan_in[*] scan_en }]
set_input_delay {*}$scan_edge -max 3000 $test_in
set_input_delay {*}$scan_edge -min 0 $test_in
set_output_delay {*}$scan_edge -max 3000 -add_delay [get_ports scan_out[*]]
set_output_delay {*}$scan_edge -min 0 -add_delay [get_ports scan_out[*]]

# scan_mode is static, and every sign-off mode holds it by case analysis
set_false_path -from [get_ports scan_mode]
