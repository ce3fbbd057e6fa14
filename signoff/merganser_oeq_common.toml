# Sign-off settings that release 1.0 and the ECO of release 1.1 share: ports, macros, scan, crossings
# and power

# Ports that the specification leaves to the project. Clocks and resets come from the same
# neighbours as the data. The scan ports are timed on clk_scan in shift, with 3 ns of the 10 ns
# period left to the tester on each side, and outside shift scan_out is held to 300 ps against its
# own chain's clock. In shift the functional ports move with the chains and get the scan budget.
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["wide", "narrow"]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Kit macros behind our wrappers, with models of our own because the kit's have other pins or none
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/models/fakeram_32x46.sv"]

# Request header bits that the packet format leaves unused
[[allow]]
what = "unread_input"
names = ["fab_in_data[40]", "fab_in_data[41]", "fab_in_data[42]", "fab_in_data[43]", "fab_in_data[44]", "fab_in_data[45]", "fab_in_data[46]", "fab_in_data[47]"]
reason = "No request reads bits 47 to 40. They belong to no header field, which the interface specification says are ignored, and a data word uses bits 35 to 0 only."

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps flops for scan flops after synthesis and stitches the chains after placement; scan_mode and scan_en are 0 in functional operation."

# Clock domain crossings, each with the scheme that the RTL builds and the bound in the SDCs
[[crossing]]
scheme = "reset"
from = ["rst_obs_n", "rst_tx_n", "rst_fab_n"]
stages = 3
reason = "Outside resets: each asserts at once and is released through a three-flop reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "reset"
from = ["u_rate_ctrl*restart*"]
stages = 3
reason = "The restart of a rate switch joins rst_obs_n in front of the core reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ref_tap*wp_gray*", "u_ref_tap*write_addr*"]
stages = 3
reason = "Reference write pointer, Gray coded in the tx domain, into a three-stage synchronizer on core; synthesis merges the Gray MSB with the binary write address MSB of channel 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture*u_decoder*request_toggle*"]
stages = 3
reason = "Request toggle from fab to core"

[[crossing]]
scheme = "qualified"
from = ["u_capture*u_decoder*image_*", "u_capture*u_decoder*request_*"]
reason = "Configuration image and request fields, held from before the request toggle until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture*u_executor*acknowledge_toggle*"]
stages = 3
reason = "Acknowledge toggle from core to fab"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture*u_fifo*write_gray*", "u_capture*u_fifo*read_gray*", "u_capture*u_fifo*write_pointer*", "u_capture*u_fifo*read_pointer*"]
stages = 3
reason = "Gray pointers of the core-to-fab response FIFO; synthesis merges each Gray MSB with the binary pointer MSB"

[[crossing]]
scheme = "qualified"
from = ["u_capture*u_fifo*storage*"]
reason = "Response FIFO words, read on fab only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture*u_link_reset*link_down_*", "u_capture*u_link_reset*link_clear_fab*", "u_capture*u_rst_sync_fab*"]
stages = 3
reason = "Link reset: each half of the fab/core crossing sees the other half go down and clear through a synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture*u_executor*switch_req*"]
stages = 3
reason = "Rate switch request from core into the switch sequencer on obs_a"

[[crossing]]
scheme = "qualified"
from = ["u_capture*u_executor*switch_rate*"]
reason = "New rate, held by the core while the switch request is high and taken at its synchronized rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate_ctrl*u_core_mux*u_en_sync_b2"]
stages = 2
gated_by = ["u_rate_ctrl*core_rate*"]
reason = "Clock mux handshake: the obs_b enable into the obs_a request (two flops) and into the sequencer (three)"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate_ctrl*u_core_mux*u_en_sync_a2"]
stages = 2
gated_by = ["u_rate_ctrl*core_rate*"]
reason = "Clock mux handshake: the obs_a enable, gated by the mux select, into the obs_b request"

[[crossing]]
scheme = "static"
from = ["u_rate_ctrl*core_rate*"]
reason = "Rate select into core, which moves only while the restart holds the core domain in reset"

# Power from the workload's steady state
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
