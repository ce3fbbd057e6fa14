# Sign-off configuration of merganser_oeq: what follows the implementation
include = ["signoff/merganser_oeq.limits.toml", "signoff/merganser_oeq_common.toml"]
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
