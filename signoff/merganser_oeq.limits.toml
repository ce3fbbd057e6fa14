# Merganser-OEQ: the specification's limits for the one level, merganser_oeq.
# Times are in ns. Periods are the longest allowed, uncertainties [hold, setup] the least.

kind = "block"
kit = "asap7"

# Ceiling at twice the 48,000-cell estimate, because synthesis settings alone move the count by half
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the static drop
[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_32x46 = 1.0

# Converter clocks, both running in both functional modes
[[timing.clock]]
name = "obs_a"
modes = ["wide", "narrow"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.0272]

[[timing.clock]]
name = "obs_b"
modes = ["wide", "narrow"]
period_ns = 1.3563
uncertainty_ns = [0.008, 0.0407]

# Core clock behind the rate mux
[[timing.clock]]
name = "core"
modes = ["wide"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.0272]

[[timing.clock]]
name = "core"
modes = ["narrow"]
period_ns = 1.3563
uncertainty_ns = [0.008, 0.0407]

# Transmit clock, equal in rate to core
[[timing.clock]]
name = "tx"
modes = ["wide"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.0272]

[[timing.clock]]
name = "tx"
modes = ["narrow"]
period_ns = 1.3563
uncertainty_ns = [0.008, 0.0407]

# Fabric link
[[timing.clock]]
name = "fab"
modes = ["wide", "narrow"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

# Scan shift
[[timing.clock]]
name = "scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Observation in, south edge
[[timing.port]]
name = "obs_*"
modes = ["wide"]
input_ns = [0.030, 0.405]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "obs_*"
modes = ["narrow"]
input_ns = [0.030, 0.610]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Transmit bus, west to east
[[timing.port]]
name = "tx_*"
modes = ["wide"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "tx_*"
modes = ["narrow"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Residual out, north edge
[[timing.port]]
name = "res_*"
modes = ["wide"]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "res_*"
modes = ["narrow"]
output_ns = [0.0, 0.540]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Fabric link, north edge
[[timing.port]]
name = "fab_*"
modes = ["wide", "narrow"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Throughput: two complex samples per core cycle, from the workload's FIGURE samples_per_kcycle line
[[goal]]
figure = "bench_samples_per_kcycle"
min = 2000

# Outline at RTL freeze: 52% utilization of the synthesized cells and macros (6,529 + 7,933 um2) gives
# a core of 27,811 um2 at 1.6:1, rounded to whole rows and sites and with its margin a die of
# 214.272 x 133.92 um
[[goal]]
figure = "die_area_um2"
max = 28700
