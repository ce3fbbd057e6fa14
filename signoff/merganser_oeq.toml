# Sign-off configuration of merganser_oeq: what follows the implementation
include = "signoff/merganser_oeq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Wide first: the main mode
[[mode]]
name = "wide"
sdc = ["constraints/merganser_oeq_wide.sdc"]

[[mode]]
name = "narrow"
sdc = ["constraints/merganser_oeq_narrow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merganser_oeq_shift.sdc"]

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

# The hand-off views that integration receives, committed under views/ and written again by every
# make handoff (make signoff writes them before sign-off runs)
[[rebuilt]]
committed = "views/merganser_oeq.lef"
built = "build/handoff/merganser_oeq.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/handoff/*.sdc"

[[rebuilt]]
committed = "views/merganser_oeq_pins.csv"
built = "build/handoff/merganser_oeq_pins.csv"

# Faults of this design
[[fault]]
# Every reset synchronizer loses its third flop and releases one edge early. The unit test counts
# three edges to release, and the reset crossings ask for three stages.
name = "reset_sync_two_stages"
patch = "tests/faults/reset_sync_two_stages.patch"
command = "bash tests/unit/oeq_reset_sync/run.sh"
says = "FAIL oeq_reset_sync"

[[fault]]
name = "reset_sync_two_stages_crossings"
patch = "tests/faults/reset_sync_two_stages.patch"
build = "bash tests/faults/synth_as_final.sh"
fails = "crossings:reset/rst_obs_n"
release = true

[[fault]]
# The response FIFO's write pointer reaches fab through two flops, where its crossing entry asks for
# three stages. The build saves the synthesized and scan-swapped netlist as the final database.
name = "fifo_write_pointer_two_stages"
patch = "tests/faults/fifo_write_pointer_two_stages.patch"
build = "bash tests/faults/synth_as_final.sh"
fails = "crossings:synchroniser/u_capture*u_fifo*write_gray*"
release = true

[[fault]]
# The clock mux starts the new source without waiting for the old enable to fall, so both gates are
# open for a moment on a switch and the core clock gets short pulses.
name = "clock_mux_no_handshake"
patch = "tests/faults/clock_mux_no_handshake.patch"
command = "make own-rate-switch"
says = "FAIL rate_switch"

[[fault]]
# Same fault in the bench's rate runs, where the rate control's assertion sees both enables high
name = "clock_mux_no_handshake_bench"
patch = "tests/faults/clock_mux_no_handshake.patch"
fails = "bench"

[[fault]]
# The second tx pipeline stage keeps its valid bit through reset, so tx_out_valid is still unknown
# when the resets end in the four-state run
name = "tx_valid_unreset"
patch = "tests/faults/tx_valid_unreset.patch"
command = "make own-xprop"
says = "FAIL xprop"

[[fault]]
# One core leaf buffer becomes a hold buffer of the weakest drive, which delays its 30 flops far past
# the 80 ps skew target
name = "slow_clock_leaf"
build = "openroad -no_init -no_splash -exit -threads 2 tests/faults/slow_clock_leaf.tcl"
needs = ["build/flow/6_final.odb"]
command = "make own-clock"
says = "FAIL skew_core"
release = true

[[fault]]
# One capture buffer 30 um south of the north band, into the standard cells
name = "capture_buffer_moved"
build = "openroad -no_init -no_splash -exit -threads 2 tests/faults/capture_buffer_moved.tcl"
needs = ["build/flow/6_final.odb", "build/flow/1_synth.odb"]
command = "make own-floorplan"
says = "FAIL capture_buffers"

[[fault]]
# A third of the LVT and RVT cells swapped to SLVT puts the share at about 34%, over the 28% ceiling
name = "slvt_third"
build = "openroad -no_init -no_splash -exit -threads 2 tests/faults/slvt_third.tcl"
needs = ["build/flow/6_final.odb"]
command = "make own-slvt"
says = "FAIL slvt_share"

[[fault]]
# Two scan flops of one chain trade SI nets, which cuts 60 flops off into a loop
name = "scan_chains_crossed"
build = "bash tests/faults/scan_chains_crossed.sh"
needs = ["build/flow/6_final.v"]
command = "make own-scan"
says = "FAIL scan_shift"

[[fault]]
# The bench drives every reset for 5 ns, a quarter of the specification's 20 ns minimum. In the reset
# runs a register read in flight at such a short rst_obs_n then gets no response.
name = "bench_reset_short"
patch = "tests/faults/bench_reset_short.patch"
fails = "bench"
