# Merganser-OEQ

Merganser-OEQ is the observation-path adaptive equalizer of an eight-transmit wideband radio transceiver. It taps the 512-bit transmit bus, keeps the last 256 samples of every channel in its own reference buffer, and runs a two-phase complex sign-error LMS FIR on the selected channel's reference against the observation stream, two complex samples per core cycle. Residuals leave on the north edge every cycle, and configuration and captures travel as packets on the fabric link. The block is one flat level, `merganser_oeq`, in ASAP7 at 1105.92 MHz (SS, 0.63 V, 100 C) with 17 SRAM macros.

![Routed layout, run r19](runs/r19_final.png)

![Floorplan of the same layout: macros, placed cells and the M8 and M9 supply straps](runs/r19_floorplan.png)

The capture buffers stand along the north edge, the reference buffers in two groups on the west and east edges, and the coefficient store in the middle of the logic. Both pictures are written by `make final-images` (`flow/layout_images.tcl`).

The design is routed, filled and streamed to GDS, and the full sign-off in all three modes gives **SIGNOFF PASS** with no check open and the lock compared. The figures below are those of run r19, the release run: `make signoff` from a clean clone of commit `e18f6b3` placed beside the lock, with an empty `build/`. A second build of the same commit from an empty `build/` gave the same DEF after every one of the 18 stages and the same sign-off figures, so the build repeats (see *Build and test*). The flow's final timing and sign-off's agree to 0.05 ps on the worst 20 setup and hold endpoints of every mode and corner. `signoff/pending` is empty. The RTL is frozen at commit `9cad77a` (see the specification, section *RTL freeze*). Each figure names its run in `runs/runs.rst`.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Clock 1105.92 MHz (904.2 ps) at SS | setup +16.4 ps in wide and narrow, +5,868 ps in shift (TNS 0); the closure stage's target is +15 ps | r19 |
| Hold, 8 ps uncertainty, closes at FF | +10.3 ps in every mode at FF; the closure stage's target is +10 ps | r19 |
| About 48,000 cells | 52,935 synthesized, 48,565 without buffers and ties, TAPS 2 | r19 |
| Utilization 52%, outline 1.6:1 | 51.44% synthesized, 55.57% routed; die 214.272 x 133.920 um, 28,695.3 um2 (the lock's goal is at most 28,700) | r19 |
| SLVT at most 28% of cells | 0.65% | r19 |
| Two complex samples per core cycle | 2000 residual samples per 1000 core cycles (the locked goal is 2000) | r19 |
| Skew 80 ps per domain | core 53.2, tx 51.1, fab 43.6 ps, and 57.5 ps across all trees in shift, at SS | r19 |
| Insertion 380 ps on core, 350 ps on tx (SS), within 5 ps | core 380.4 ps in wide and 379.0 ps in narrow, tx 350.4 ps | r19 |
| Clock slew (sign-off's 60 ps at TT) | 57.3 ps | r19 |
| Data slew (320 ps, the library's limit) | no pin over it in any mode or corner | r19 |
| Signals to M7, M8 and M9 power | signals on M2 to M7, supply pins on M9; 0 router markers, no open or short, DRC clean outside the stock blocks' rule classes | r19 |
| Static IR drop 3% per rail | VDD 2.62%, VSS 2.40%, with the workload's activity | r19 |
| Adaptation loop at most 9 cycles | 6 cycles by construction | `doc/plan.rst` |
| Observation to residual at most 8 cycles | 4 cycles by construction | `doc/plan.rst` |

## Build and test

The test command, which `.ci/run` calls after `scripts/install_deps.sh`, is

    make ci

It runs the reference model's tests, the unit tests, the testbench through the sign-off command (`signoff run signoff/merganser_oeq.toml --only lock,design,bench,coverage,mutants`), the TAPS 4 simulation, the four-state and rate-switch simulations, the flow through global placement with its checks, the floorplan and scan check on the stitched database, and `signoff run --early` on the placed database. It ends with a line `steps: N passed, M failed`.

`make signoff` rebuilds the flow from a clean `build/flow` to the final database and GDS, runs the whole sign-off (`signoff run signoff/merganser_oeq.toml`), then the project's own checks and simulations, the comparison of the flow's final timing with sign-off's, and last the hand-off views. From an empty `build/` to the GDS, r17 took 110 minutes on 8 threads alone on the machine; r19's two builds ran side by side and took about 3 hours each, 45 minutes of which one build's routes waited for the other's. The sign-off run takes about 15 minutes more. The own checks cover what the sign-off command does not measure: skew and insertion per domain, mode and corner (`scripts/clock_tree.tcl`), utilization, outline and the floorplan targets on the final database (`scripts/check_floorplan.tcl`), the SLVT share (`scripts/vt_share.tcl`), the scan shift through every chain of the final netlist (`tests/scan`), the rate switch (`tests/rate_switch`) and the four-state simulation after reset (`tests/xprop`).

`make handoff` writes `build/handoff/`: the GDS, the LEF abstract, the netlist, the SPEF, the constraints of each mode as plain SDC, a Liberty timing view for each mode at SS, TT and FF, and the pin order (`merganser_oeq_pins.csv`). The text views that integration receives (LEF, Liberty, SDC and pin order) are committed under `views/`, generated by `make handoff` from the release build of r19 and marked so in their first line; sign-off's `rebuilt` check compares them with the ones that each `make signoff` writes. The GDS, netlist and SPEF stay build outputs.

After the first detailed route, `make eco` runs five stages on the routed database: the ECO on the extracted wires (`flow/eco.tcl`: clock leaf buffers, tie cells, slew repair and the split of slow nets, setup by sizing), hold at the fast corner alone (`flow/hold_fast.tcl`), hold in shift (`flow/shift_hold.tcl`), a reroute of every signal wire along the kept guides (`flow/reroute.tcl`), and the closure stage (`flow/closure.sh`). The closure stage changes no wire: by Vt swaps alone it trims the insertion delay of the `core` and `tx` trees to their targets, then repairs hold at FF and setup at SS in every mode, each mode and corner timed in a session of its own set up as sign-off sets up its own, to +10 ps of hold and +15 ps of setup. `make final` then fills the rows, extracts the final wires once and reports every mode at SS, TT and FF (`flow/final_report.tcl`). `make correlation` (part of `make signoff`) compares those reports with sign-off's, endpoint by endpoint (`scripts/correlate.py`), and `make stage-checksums` lists the SHA-256 of the DEF of every saved stage, to compare two builds.

The build repeats at 8 threads: two builds of one commit give the same DEF after every stage (run r19). This assumes the tools of this machine (OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8) and the ASAP7 platform of the flow scripts as installed; every OpenROAD stage runs with address randomization off (`setarch -R`), and the specification, section *Closure and a repeatable build*, says why.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` (each stage reruns only when the content of its inputs or settings changes, with databases in `build/flow/`), `make model-test`, `make unit-test`, `make bench-check`, `make check-floorplan`, `make flow-ir`. `build/` may be a link to a cache folder; nothing in it is committed.

## Tools

The flow and checks use what the machine image provides: OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform and the fakeram and fakeregfile macros, OpenROAD (run through `setarch -R` from util-linux), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest (installed by `scripts/install_deps.sh` where missing), and the sign-off command `signoff`, which is the project's sign-off. Only SIGNOFF PASS counts as signed off.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, power grid, budgets, derivations and the RTL freeze.
- `doc/interface.rst`: ports, formats, packets, registers, captures, contention outcomes and resets, enough to verify from.
- `doc/design_review.rst`: faults found in the plan, with their fixes and covering tests.
- `doc/integration.rst`: notes for chip integration.
- `runs/runs.rst`: the run table, with a record of each run that decided something.

## Verification status

The testbench's eleven runs pass through the sign-off command, bit-exact against its own model and against the reference model's vectors, with coverage (98.3% of lines, 97.1% of branches) and mutants at their bars, and they pass again on the final netlist (signoff's gatesim, 22 items, r19). Equivalence between the RTL, the synthesized netlist and the final netlist passes with the scan ports held inactive, and so do crossings, LVS, DRC, routing, the power grid, IR drop and the port budgets. Six mutants survive, each shown in `runs/r05_mutants.rst` to change nothing that the specification defines at the ports. The scan shift passes through all 16 chains of the final netlist (3,200 bits, 0 wrong, r19). The rate-switch simulation and the four-state simulation after the resets pass (r19).

## Open

Figures of r19 (commit `e18f6b3`) unless a run is named. The commits after it change no flow stage: they add the committed views, the order of `make signoff` (views before sign-off), the bench's shared port list, a picture and documents. `signoff/pending` has no row.

- Release 1.0 is not made. `make signoff` in its new order and `signoff run --release` have not run on a clean clone; the directed reset runs at the specification's minimum length through every cycle of each transfer, the start latency of a coefficient load (mutant survivor 1) in the interface specification, and `[[fault]]` entries for this design are not written yet.

- Repair before routing does not see the wires that routing builds. Setup falls from +11.3 ps on the global route's estimate to -88.5 ps on the extracted wires of the same route (r20). A scale per layer moves it by a few picoseconds; the loss sits on the long nets of the capture band, which extract 20 to 37% more capacitance than estimated in their dense channels. A derate on nets through congested global-route cells was not tried. The ECO and the closure stage recover the loss on the extracted wires, so each post-route stage still earns its place (r19).
- Clock slew at TT is 57.3 ps at `u_capture/ram_enable[0]`, against sign-off's 60 ps (r17: 48.2 ps). Nothing in the flow aims at clock slew after the ECO's leaf buffer moves.
- The build repeats at 8 threads with address randomization off, on this machine's tool versions. Another thread count, another OpenROAD build or another machine kind was not tried. Before the fix a stage's run on one database repeated in two trials, so the repeat of two builds (r19) shows the fix works here, not that the old flow could never repeat.
- The `duplicates` tool pairs the hold and setup steps of a closure round in `flow/closure.sh`, the macro clock arrival in `flow/closure_lib.tcl` with `flow/clock_tools.tcl`, and the cell count by kind in `flow/final_report.tcl` with `flow/synth_report.tcl`. Merging them would change stage inputs after the release run, so it was left. The extraction preamble shared by `flow/hold_fast.tcl`, `flow/eco.tcl` and `flow/shift_hold.tcl` is now one procedure (`extract_routed`).
- The Liberty models are checked only as equal to the rebuilt ones. Timing the ports through a model against the block's own timing was tried in wide mode at SS (r21) and is not yet meaningful: the timer takes the model's clock tree path off the capture clock, and how a top must give the budgets to such a model was not traced.
- Six mutants survive that change nothing the specification defines at the ports (r05).
- The fakeram and fakeregfile timing views are typical only, so every path through a macro is an estimate, and the macros' power is the specification's figure.
