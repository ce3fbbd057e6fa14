# Merganser-OEQ

Merganser-OEQ is the observation-path adaptive equalizer of an eight-transmit wideband radio transceiver. It taps the 512-bit transmit bus, keeps the last 256 samples of every channel in its own reference buffer, and runs a two-phase complex sign-error LMS FIR on the selected channel's reference against the observation stream, two complex samples per core cycle. Residuals leave on the north edge every cycle, and configuration and captures travel as packets on the fabric link. The block is one flat level, `merganser_oeq`, in ASAP7 at 1105.92 MHz (SS, 0.63 V, 100 C) with 17 SRAM macros.

![Routed layout, run r08](runs/r08_route.png)

The design is routed, filled and streamed to GDS, and the full sign-off run in all three modes ended SIGNOFF FAIL with 22 checks passed (run r09, flow of commit `9c26c3d`), so nothing is signed off. Every failing check stands in `signoff/pending` with its figure and cause, and `runs/r09_full_signoff.rst` lists the failure classes with the fixes that the flow now carries. The RTL is frozen at commit `9cad77a` (see the specification, section *RTL freeze*). Each figure names its run in `runs/runs.rst`.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Clock 1105.92 MHz (904.2 ps) at SS in wide mode | setup WNS -0.9 ps (3 endpoints, TNS -1.9 ps) in wide at SS; +17.5 ps in narrow at SS | r09 |
| Hold, 8 ps uncertainty, closes at FF | +7.9 ps in wide and narrow at FF; -12.6 ps at FF and -5.0 ps at SS in shift | r09 |
| About 48,000 cells | 52,935 synthesized, 48,565 without buffers and ties, TAPS 2 | r09 |
| Utilization 52%, outline 1.6:1 | 51.4% synthesized, 55.9% routed; die 214.272 x 133.920 um | r09 |
| SLVT at most 28% of cells | 0.17% | r09 |
| Two complex samples per core cycle | 2000 residual samples per 1000 core cycles (the locked goal is 2000) | r09 |
| Skew 80 ps per domain | core 70.9, tx 33.0, fab 29.8 ps, and 71.6 ps across all trees in shift, at SS | r09 |
| Insertion 380 ps on core, 350 ps on tx (SS) | core 400.7 ps (outside the own check's 5%), tx 335.1 ps | r09 |
| Signals to M7, M8 and M9 power | signals on M2 to M7, supply pins on M9; 0 router markers, no open or short, DRC clean outside the stock blocks' rule classes | r09 |
| Static IR drop 3% per rail | VDD 2.89%, VSS 3.56% at the coefficient store, with the workload's activity | r09 |
| Adaptation loop at most 9 cycles | 6 cycles by construction | `doc/plan.rst` |
| Observation to residual at most 8 cycles | 4 cycles by construction | `doc/plan.rst` |

## Build and test

The test command, which `.ci/run` calls after `scripts/install_deps.sh`, is

    make ci

It runs the reference model's tests, the unit tests, the testbench through the sign-off command (`signoff run signoff/merganser_oeq.toml --only lock,design,bench,coverage,mutants`), the TAPS 4 simulation, the four-state and rate-switch simulations, the flow through global placement with its checks, the floorplan and scan check on the stitched database, and `signoff run --early` on the placed database. It ends with a line `steps: N passed, M failed`.

`make signoff` rebuilds the flow from a clean `build/flow` to the final database and GDS, runs the whole sign-off (`signoff run signoff/merganser_oeq.toml`), then the project's own checks and simulations, and last the hand-off views. It takes about three hours on 8 threads. The own checks cover what the sign-off command does not measure: skew and insertion per domain, mode and corner (`scripts/clock_tree.tcl`), utilization, outline and the floorplan targets on the final database (`scripts/check_floorplan.tcl`), the SLVT share (`scripts/vt_share.tcl`), the scan shift through every chain of the final netlist (`tests/scan`), the rate switch (`tests/rate_switch`) and the four-state simulation after reset (`tests/xprop`).

`make handoff` writes `build/handoff/`: the GDS, the LEF abstract, the netlist, the SPEF, the constraints of each mode as plain SDC, a Liberty timing view for each mode at SS, TT and FF, and the pin order (`merganser_oeq_pins.csv`).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` (each stage reruns only when the content of its inputs or settings changes, with databases in `build/flow/`), `make model-test`, `make unit-test`, `make bench-check`, `make check-floorplan`, `make flow-ir`. `build/` may be a link to a cache folder; nothing in it is committed.

## Tools

The flow and checks use what the machine image provides: OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform and the fakeram and fakeregfile macros, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest (installed by `scripts/install_deps.sh` where missing), and the sign-off command `signoff`, which is the project's sign-off. Only SIGNOFF PASS counts as signed off.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, power grid, budgets, derivations and the RTL freeze.
- `doc/interface.rst`: ports, formats, packets, registers, captures, contention outcomes and resets, enough to verify from.
- `doc/design_review.rst`: faults found in the plan, with their fixes and covering tests.
- `doc/integration.rst`: notes for chip integration.
- `runs/runs.rst`: the run table, with a record of each run that decided something.

## Verification status

The testbench's eleven runs pass through the sign-off command, bit-exact against its own model and against the reference model's vectors, with coverage (98.3% of lines, 97.1% of branches) and mutants at their bars, and they pass again on the final netlist (signoff's gatesim, 22 items, r09). Equivalence between the RTL, the synthesized netlist and the final netlist passes with the scan ports held inactive. Six mutants survive, each shown in `runs/r05_mutants.rst` to change nothing that the specification defines at the ports. The scan shift passes through all 16 chains of the final netlist (3,200 bits, 0 wrong, r09). The rate-switch simulation measures a shortest core pulse of 452 ps, and the four-state simulation finds no unknown control output after the resets.

## Open

Figures of r09 (flow of commit `9c26c3d`). Every item stands in `signoff/pending`.

- Setup in wide mode at SS: -0.9 ps on 3 capture FIFO endpoints after the ECO.
- Hold in shift: -12.6 ps at FF on 45 endpoints (the functional inputs and the write pointer synchronizer), -5.0 ps at SS. The flow repaired hold only in the functional mode.
- Data slew: 92 pins over 320 ps at SS, worst 412 ps, on long nets repaired against estimated wires.
- Clock slew at TT: 145 ps (limit 60 ps) on 33 capture write registers, on two tree leaves 51 um wide.
- Static IR drop on VSS: 3.56% at the coefficient store (limit 3%).
- The sign-off record (`runs/signoff.csv`) is not written yet.
- Insertion on `core`: 400.7 ps at SS, 1.7 ps outside the own check's 5% of 380 ps.
- Six mutants survive that change nothing the specification defines at the ports (r05).

The flow of the later commits carries a fix for each of the first six items (see `runs/r09_full_signoff.rst`), and has not been run to the final database yet.
