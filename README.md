# Merganser-OEQ

Merganser-OEQ is the observation-path adaptive equalizer of an eight-transmit wideband radio transceiver. It taps the 512-bit transmit bus, keeps the last 256 samples of every channel in its own reference buffer, and runs a two-phase complex sign-error LMS FIR on the selected channel's reference against the observation stream, two complex samples per core cycle. Residuals leave on the north edge every cycle, and configuration and captures travel as packets on the fabric link. The block is one flat level, `merganser_oeq`, in ASAP7 at 1105.92 MHz (SS, 0.63 V, 100 C) with 17 SRAM macros.

![Routed layout of release 1.0](runs/r19_final.png)

![Floorplan of the same layout: macros, placed cells and the M8 and M9 supply straps](runs/r19_floorplan.png)

The capture buffers stand along the north edge, the reference buffers in two groups on the west and east edges, and the coefficient store in the middle of the logic. Both pictures are written by `make final-images` (`flow/layout_images.tcl`) and show r19's layout, which the release run rebuilt to the same DEF.

## Release 1.0.1

Release 1.0.1 is release 1.0's layout with hand-off views that rebuild the same in any checkout. The layout, RTL, testbench, constraints and flow stages are release 1.0's, and the release run rebuilt the same DEF after every one of the 18 stages. Its release run, r27, was `make signoff` in a clean clone of commit `a2206a8` at another path than the one where the committed views were written, beside the lock and with an empty `build/`. Sign-off gave **SIGNOFF PASS** with 31 checks passed, the lock compared and `rebuilt` 14 of 14, and every own check and simulation passed. The model-ports step of that commit failed on an error in its own predictions that the next commit fixed, so the clone was brought to commit `52bfe1f`, which changes no flow input, and `make model-ports` and `signoff run signoff/merganser_oeq.toml --release` then passed on the same build (r27). r30 rebuilt it once more in a clean clone, from `91cd489` up to the detailed route and at `9abc685` after it (the first commit had a make target clash that stopped `make final`; the fix changes no stage input): SIGNOFF PASS with 31 checks passed, the same DEF after all 18 stages, and every own check, the correlation and model-ports passed. r31 rebuilt it again in a clean clone of `5dbe8f4`, with the same result: SIGNOFF PASS with 31 checks passed, the same DEF after all 18 stages, and every own check, the correlation and model-ports passed. r34 rebuilt it on a new machine in a clean clone of `c9b4a83` with an empty `build/`: SIGNOFF PASS with 31 checks passed, `rebuilt` 14 of 14 and the lock compared, the same DEF after all 18 stages as r19, and every own check, the simulations and the correlation passed (`make model-ports` did not finish within the session). `signoff/pending` holds one row, release 1.1's `nets_rerouted` goal, and none of release 1.0.1.

| Target (the specification's) | Measured in r27 (the same as r26) |
|---|---|
| Clock 1105.92 MHz (904.2 ps) at SS | setup +16.4 ps in wide and narrow, +5,868 ps in shift (TNS 0); the closure stage's target is +15 ps |
| Hold, 8 ps uncertainty, closes at FF | +10.3 ps in every mode at FF; the closure stage's target is +10 ps |
| About 48,000 cells | 52,935 synthesized, 48,565 without buffers and ties, TAPS 2 |
| Utilization 52%, outline 1.6:1 | 51.44% synthesized, 55.57% routed; die 214.272 x 133.920 um, 28,695.3 um2 (the lock's goal is at most 28,700) |
| SLVT at most 28% of cells | 0.65% |
| Two complex samples per core cycle | 2000 residual samples per 1000 core cycles (the locked goal is 2000) |
| Skew 80 ps per domain | core 53.2, tx 51.1, fab 43.6 ps, and 57.5 ps across all trees in shift, at SS |
| Insertion 380 ps on core, 350 ps on tx (SS), within 5 ps | core 380.4 ps in wide and 379.0 ps in narrow, tx 350.4 ps |
| Clock slew (sign-off's 60 ps at TT) | 57.3 ps |
| Data slew (320 ps, the library's limit) | no pin over it in any mode or corner |
| Signals to M7, M8 and M9 power | signals on M2 to M7, supply pins on M9; 0 router markers, no open or short, DRC clean outside the stock blocks' rule classes |
| Static IR drop 3% per rail | VDD 2.62%, VSS 2.40%, with the workload's activity |
| Adaptation loop at most 9 cycles | 6 cycles by construction (`doc/plan.rst`) |
| Observation to residual at most 8 cycles | 4 cycles by construction (`doc/plan.rst`) |

Sign-off slack of r27 in ps, per mode and corner:

| Mode | Setup SS | Setup TT | Setup FF | Hold SS | Hold TT | Hold FF |
|---|---|---|---|---|---|---|
| wide | +16.4 | +209.9 | +270.1 | +29.5 | +18.1 | +10.3 |
| narrow | +16.4 | +209.9 | +311.2 | +29.5 | +18.1 | +10.3 |
| shift | +5,868.3 | +6,060.8 | +6,160.5 | +26.9 | +18.1 | +10.3 |

Signed off: the layout, its timing in all three modes at SS, TT and FF, the function (bench, coverage, mutants and the gate-level runs), equivalence, crossings, the power grid and drop, DRC and LVS, the hand-off views against the rebuilt ones, and this design's faults (11 of 11 in the release run). The project's own checks pass on the same build: skew and insertion, floorplan, SLVT share, the scan shift through all 16 chains, the four-state and rate-switch simulations, the directed reset runs, the comparison of the flow's timing with sign-off's, and every port timed through every Liberty view against the block.

What changed from release 1.0 is the views only, and the integration notes say how:

- The SDC views list the macro derates in order of cell name. `write_sdc` gave them in an order that changed from one session to the next, which failed `rebuilt` in any other checkout.
- Each input of the Liberty models has the transition that makes its loads see the slew of the block's driver. The clock pins were timed 1.0 to 2.7 ps late.
- `make model-ports` compares every port, with each port's own prediction. The misses of single ports up to 73 ps that r22 had not traced were errors in the script's predictions.
- `scripts/install_deps.sh` installs pytest for the `python3` on the PATH.

Release 1.0's own record is r26 (commit `82e6edf`), with the same layout and figures.

## Release 1.1, in progress

Release 1.1 is one functional ECO on release 1.0.1's layout with two changes. The fabric link no longer loses a request to `rst_obs_n`, and no word moves on it while `rst_fab_n` is low (*Merganser-OEQ interface*, section *Resets*). The slip monitor keeps a slip until the next snap, so a slip seen during a channel start, or recorded before a switch, freezes the channel after its first word that can carry a residual (section *Slip monitor*). It is not signed off. What exists at this commit:

- The RTL, constraint, testbench and reset-run changes as patches in `eco/`, which `make eco-src` applies to a copy. On that copy the bench passes 18 of 18 items, coverage and mutants pass at release 1.0's bars (the same five survivors), and the 40 directed reset runs pass. The 12 link runs fail on release 1.0's RTL (r29), and the eight slip-monitor runs fail on the patch without the mend (r31). The link change's review is in `doc/design_review.rst`, rows T1 to T5.
- `make eco-cones` finds 105 registers and 2 outputs whose logic changes, with 683 gates of new logic, 172 of them for the slip monitor's flag (r31).
- `make eco-apply` builds those cones on release 1.0's final database (691 cells added, 442 taken out, none of 1.0's moved) and routes them in the patched database (`eco/eco_reroute.tcl`): the 1,047 touched nets get an incremental global route, the 596 nets of 1.0 whose wires covered a new pin keep release 1.0's global route, and one detailed route, which ends at its pass 20, repairs the rest. It replaces the scratch session of runs 7 to 11, whose scripts (`eco/eco_route.tcl`, `eco/eco_load.tcl`) stay in the tree unused and last ran at `a5699c2` (r30). `make eco-repair` (`eco/eco_repair.sh`, `eco/eco_repair.tcl`) then routes the nets at the route's last markers and their neighbours again in a session of its own, and the closure stage starts from its database.
- Run 13 (r32; `make eco-apply` at `ae7bcf6`, on r31's build of release 1.0) saved the route at pass 20 with one marker: `eco_net_5086`, a new net on the first M3 track east of capture buffer 3, jogs onto M2 with a via pad 15 nm from the buffer's M2 obstruction, where the rule is 18 nm. Its whole sign-off, before a repair stage existed, failed only `routing` (that marker), `goals` and `record` (r32).
- Run 14 (r33; `make eco-handoff` at `601b165` on run 13's routed database): the repair stage routes the marker's net and the 30 other signal nets within 1 um of it again, with the buffer's east edge blocked for its routes on M2 and on M3's first track, and left **0 markers** and 0 antenna violations. Sign-off's `routing` check passes (6 of 6), and so does `frozen` (7 of 7) with the exceptions written from run 14, which are committed. 2,554 nets are rerouted: 1,643 from the cone and the placement and 911 nets of 1.0 that the router moved. The goal is the derived 1,643 (specification, section *Release 1.1 ECO*), so this is a miss, listed in `signoff/pending`; while it stands, release 1.1 is not signed off and `--release` fails on it. The flow's own final reports (not sign-off's) give setup +15.57 ps at SS (wide) and hold +10.32 ps at FF in every mode. `views/release_1_1/` holds the views written from run 14.
- r34 (a clean clone of `c9b4a83` on a new machine, with an empty `build/`): run 14's database was lost with the old machine, so the ECO's layout is being rebuilt from release 1.0.1 by the same stages. The checks of release 1.1 that read no layout pass there: the ECO's two faults that are not release-only, `eco_fix_reverted` and `eco_slip_not_kept`, are caught (`signoff run ... --only faults`), the patched copy's lock, design, bench (18 of 18), coverage and mutants items pass with their four bench figures recorded in `runs/signoff.csv`, and the four-state, rate-switch and 40 directed reset runs pass (`make eco-sims`). The ECO's synthesis, cones and placement repeated runs 13 and 14 (691 cells added, 442 taken out, 1,047 touched nets and 596 nets of 1.0 released); its detailed route was in its first pass when the session's time ran out, and it was stopped there.

Open for 1.1: the ECO's layout, rebuilt from release 1.0.1 as in runs 13 and 14 (`make eco-handoff`), and on it the whole sign-off (slack, IR drop, DRC, LVS, equivalence, crossings, gate simulation, `frozen`, `routing`, `rebuilt` and `goals` have not been measured on run 14's layout), `--record` for the rest of its figures, `--release` with its third fault, the own checks and model-ports on the ECO, and one `make signoff` in a fresh clone with an empty `build/`. The `nets_rerouted` goal is missed by run 14 (2,554 against 1,643) and listed in `signoff/pending`, so release 1.1's verdict is at best SIGNOFF OPEN. The repair stage's scratch tries of r32 and r33 were not committed; `eco/eco_route.tcl` and `eco/eco_load.tcl`, the scripts of the earlier scratch routing session, stay in the tree unused and last ran at `a5699c2` (r30).

## Build and test

The test command, which `.ci/run` calls after `scripts/install_deps.sh`, is

    make ci

It runs the reference model's tests, the unit tests, the testbench through the sign-off command (`signoff run signoff/merganser_oeq.toml --only lock,design,bench,coverage,mutants`), the TAPS 4 simulation, the four-state, rate-switch and directed reset simulations, the same sign-off items and the directed reset runs on release 1.1's patched copy (`make eco-bench-check eco-resets`), the flow through global placement with its checks, the floorplan and scan check on the stitched database, and `signoff run --early` on the placed database. It ends with a line `steps: N passed, M failed`. On a clean clone of commit `0515faf` with an empty HOME it passed all 12 steps in 77 minutes, on a machine shared with a layout build and the ECO's routing (r31; r27 took 42 minutes on `dd3f792` with the machine to itself). The later commits change no file that these steps read except the ECO's sign-off configuration, of which these steps read only the lock, design, bench, coverage and mutants entries, and `eco/eco.mk`, whose targets that these steps run they leave as they were. CI's own run of `.ci/run` on `aa9cc96` passed in 66 minutes, and `.ci/run` on a clean clone of `c9b4a83` with an empty HOME passed all 12 steps in 94 minutes beside release 1.0's flow (r34). The statement of work aims at about 20 minutes. The patched copy's bench, coverage, mutants and 40 reset runs took 43 of the 77 minutes.

`make signoff` builds the flow to the final database and GDS and writes the hand-off views. It then runs release 1.0's whole sign-off (`signoff run signoff/merganser_oeq.toml`), the project's own checks and simulations, the comparison of the flow's final timing with sign-off's (`make correlation`) and the ports timed through each Liberty view (`make model-ports`), with their output in `build/signoff/release_1_0.log`, and beside them `make signoff-eco`, which builds release 1.1's ECO from that final database, writes its views, runs its sign-off (`signoff/merganser_oeq_eco.toml`) and the same own checks and simulations on it. Every flow stage is keyed on the content of its inputs, settings and command line, so in a clean clone with an empty `build/` everything is built, and a run that was stopped goes on from its last saved stage when it is started again in the same checkout path (the ECO's stages name the checkout's absolute path). In r26 the flow took 2 hours 6 minutes from an empty `build/` to the GDS at 8 threads, the views 4 minutes and the sign-off run 16 minutes. In r34, on a new machine and with CI and simulations beside it, the flow and views took 4 hours 59 minutes and the sign-off run 33 minutes, so the whole target, with the ECO's stages (about 3 hours in runs 13 and 14), takes more than one working session here. The own checks cover what the sign-off command does not measure: skew and insertion per domain, mode and corner (`scripts/clock_tree.tcl`), utilization, outline and the floorplan targets on the final database (`scripts/check_floorplan.tcl`), the SLVT share (`scripts/vt_share.tcl`), the scan shift through every chain of the final netlist (`tests/scan`), the rate switch (`tests/rate_switch`), the four-state simulation after reset (`tests/xprop`) and the directed reset runs (`tests/resets`).

`make handoff` writes `build/handoff/`: the GDS, the LEF abstract, the netlist, the SPEF, the constraints of each mode as plain SDC, a Liberty timing view for each mode at SS, TT and FF, and the pin order (`merganser_oeq_pins.csv`). The text views that integration receives (LEF, Liberty, SDC and pin order) are committed under `views/`, generated by `make handoff` and marked so in their first line; sign-off's `rebuilt` check compares them with the ones that each `make signoff` writes. The GDS, netlist and SPEF stay build outputs.

After the first detailed route, `make eco` runs five stages on the routed database: the ECO on the extracted wires (`flow/eco.tcl`: clock leaf buffers, tie cells, slew repair and the split of slow nets, setup by sizing), hold at the fast corner alone (`flow/hold_fast.tcl`), hold in shift (`flow/shift_hold.tcl`), a reroute of every signal wire along the kept guides (`flow/reroute.tcl`), and the closure stage (`flow/closure.sh`). The closure stage changes no wire: by Vt swaps alone it trims the insertion delay of the `core` and `tx` trees to their targets, then repairs hold at FF and setup at SS in every mode, each mode and corner timed in a session of its own set up as sign-off sets up its own, to +10 ps of hold and +15 ps of setup. `make final` then fills the rows, extracts the final wires once and reports every mode at SS, TT and FF (`flow/final_report.tcl`). `make stage-checksums` lists the SHA-256 of the DEF of every saved stage, to compare two builds.

The build repeats at 8 threads: three builds of the same flow give the same DEF after every stage (r19 and r26). This assumes the tools of this machine (OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8) and the ASAP7 platform of the flow scripts as installed; every OpenROAD stage runs with address randomization off (`setarch -R`), and the specification, section *Closure and a repeatable build*, says why.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` (each stage reruns only when the content of its inputs or settings changes, with databases in `build/flow/`), `make model-test`, `make unit-test`, `make bench-check`, `make own-resets`, `make check-floorplan`, `make flow-ir`. `build/` may be a link to a cache folder; nothing in it is committed.

## Tools

The flow and checks use what the machine image provides: OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform and the fakeram and fakeregfile macros, OpenROAD and OpenSTA (run through `setarch -R` from util-linux), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest (installed by `scripts/install_deps.sh` where missing), and the sign-off command `signoff`, which is the project's sign-off. Only SIGNOFF PASS counts as signed off.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, power grid, budgets, derivations and the RTL freeze.
- `doc/interface.rst`: ports, formats, packets, registers, captures, the channel start latency, contention outcomes and resets, enough to verify from.
- `doc/design_review.rst`: faults found in the plan, with their fixes and covering tests.
- `doc/integration.rst`: notes for chip integration, with the hand-off views and how to time the Liberty models.
- `runs/runs.rst`: the run table, with a record of each run that decided something.

## Verification status

The testbench's eleven runs pass through the sign-off command, bit-exact against its own model and against the reference model's vectors, with coverage (98.3% of lines, 97.1% of branches) and mutants at their bars (29 of 30 drawn, 16 of 20 in control logic), and they pass again on the final netlist (sign-off's gate simulation). The bench checks the first residual of every channel start to the core cycle (r23), which catches the mutant that survived r05 with a 3-cycle coefficient load. Sixteen directed reset runs hold each reset at exactly 20 ns, alone and together, and step it through every cycle of the four transfers between clocks (r25). Equivalence, crossings (with three-stage reset synchronizers), LVS, DRC, routing, the power grid, IR drop and the port budgets pass. Eleven faults of this design are caught, each by the item named in r24. The scan shift passes through all 16 chains of the final netlist (3,200 bits, 0 wrong), and the rate-switch and four-state simulations pass.

## Open

- The fakeram and fakeregfile timing views are typical only, so every path through a macro is an estimate (derated by 10%), and the macros' power is the specification's figure.
- Five mutants survive that change nothing the specification defines at the ports (8, 95, 96, 97 and 106; r05 and r23 give the reasons). The same five survive on release 1.1's patched copy, where 97 is numbered 98.
- Release 1.1 is not signed off (see above). The T3 runs catch the missing fix only by response latency, which gate-level runs with delays would not pin down.
- Clock slew at TT is 57.3 ps at `u_capture/ram_enable[0]`, against sign-off's 60 ps (r17: 48.2 ps). Nothing in the flow aims at clock slew after the ECO's leaf buffer moves.
- Input setup and hold and output hold through the Liberty views are optimistic by construction (OCV, CRPR and one late clock-to-output arc an edge), so hold across the block's edge must be timed flat with the netlist and SPEF (the integration notes). About 2 ps of the clock pin difference stays in shift mode at SS, the wire from the pin to the first buffer, which a Liberty pin cannot describe (r27).
- The directed reset runs cannot show that 20 ns is the minimum length: the bench passes with 10 ns resets and fails only at 5 ns (r24, r25). A few reset cases are not stepped (r25).
- Repair before routing does not see the wires that routing builds: setup falls from +11.3 ps on the global route's estimate to -88.5 ps on the extracted wires of the same route (r20). The ECO and the closure stage recover it on the extracted wires.
- The build repeat was tried only at 8 threads on this machine's tool versions.
- The `duplicates` tool pairs the hold and setup steps of a closure round in `flow/closure.sh`, the macro clock arrival in `flow/closure_lib.tcl` with `flow/clock_tools.tcl`, and the cell count by kind in `flow/final_report.tcl` with `flow/synth_report.tcl`. Merging them would change the flow's inputs after its release runs, so it was left. For release 1.1 it also pairs the view set-up of `eco/eco_images.tcl` with `flow/layout_images.tcl`, the reading of net lists in `eco/eco_route.tcl` and `eco/eco_load.tcl`, and the same reading in `eco/eco_reroute.tcl` and `eco/eco_images.tcl`.
