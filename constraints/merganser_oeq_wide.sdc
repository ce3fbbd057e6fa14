# merganser_oeq sign-off constraints, wide mode (ps, fF)

source constraints/merganser_oeq_common.tcl

# Converter clocks, both running
create_clock -name obs_a -period 904.2 [get_ports clk_obs_a]
set_clock_uncertainty -setup 27.2 [get_clocks obs_a]
set_clock_uncertainty -hold 8 [get_clocks obs_a]

create_clock -name obs_b -period 1356.3 [get_ports clk_obs_b]
set_clock_uncertainty -setup 40.7 [get_clocks obs_b]
set_clock_uncertainty -hold 8 [get_clocks obs_b]

# core is the rate mux output, running from obs_a in this mode
create_generated_clock -name core -source [get_ports clk_obs_a] -master_clock obs_a -divide_by 1 \
  [rtl_pins u_rate_ctrl/u_core_mux/u_or/Y]
set_clock_uncertainty -setup 27.2 [get_clocks core]
set_clock_uncertainty -hold 8 [get_clocks core]

# Only the obs_a side of the rate mux reaches core in wide mode
set_case_analysis 0 [rtl_pins u_rate_ctrl/u_core_mux/u_or/B]

# Transmit clock
create_clock -name tx -period 904.2 [get_ports clk_tx]
set_clock_uncertainty -setup 27.2 [get_clocks tx]
set_clock_uncertainty -hold 8 [get_clocks tx]

# Fabric clock
create_clock -name fab -period 2000 [get_ports clk_fab]
set_clock_uncertainty -setup 60 [get_clocks fab]
set_clock_uncertainty -hold 8 [get_clocks fab]

# Functional operation: every test mux passes its own tree's clock
set_case_analysis 0 [get_ports scan_mode]
# scan_en is 0 outside shift, so the scan flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# scan_in reaches only the SI pins, which scan_en deselects, so its value does not matter outside shift
set_case_analysis 0 [get_ports scan_in[*]]
# The scan clock is stopped in functional operation, and the test muxes take the functional clocks
set_case_analysis 0 [get_ports clk_scan]

# Port budgets and the core period at this rate
set core_period 904.2
set observation_delay 405
set residual_delay 360
set transmit_delay 450

source constraints/merganser_oeq_functional.tcl
