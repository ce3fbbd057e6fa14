# Merganser-OEQ

Merganser-OEQ is the observation-path adaptive equalizer of an eight-transmit wideband radio transceiver. It taps the 512-bit transmit bus, keeps the last 256 samples of every channel in its own reference buffer, and runs a two-phase complex sign-error LMS FIR on the selected channel's reference against the observation stream, two complex samples per core cycle. Residuals leave on the north edge every cycle, and configuration and captures travel as packets on the fabric link. The block is one flat level, `merganser_oeq`, in ASAP7 at 1105.92 MHz (SS, 0.63 V, 100 C) with 17 SRAM macros.

![Routed layout, run r11](runs/r11_final.png)

The design is routed, filled and streamed to GDS, and the full sign-off in all three modes passes every check but two, so it is not signed off. The figures below are those of run r12 (flow of commit `ce3920c`), whose database is the one that `make` rebuilds. Setup misses by 17.4 ps at SS on 2 fabric-side endpoints, and 3 pins exceed the 320 ps data slew limit at SS; both stand in `signoff/pending` with their causes, which makes the verdict SIGNOFF OPEN. Run r10 (commit `f13b6e2`) met setup and hold in every mode and corner, but had 70 slew misses and clock slew over its limit. The RTL is frozen at commit `9cad77a` (see the specification, section *RTL freeze*). Each figure names its run in `runs/runs.rst`.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Clock 1105.92 MHz (904.2 ps) at SS | setup -17.4 ps in wide and narrow (2 endpoints, TNS -22.5 ps); +7.4 ps in r10 | r12, r10 |
| Hold, 8 ps uncertainty, closes at FF | +6.7 ps in wide and narrow at FF, +3.4 ps in shift at FF | r12 |
| About 48,000 cells | 52,935 synthesized, 48,565 without buffers and ties, TAPS 2 | r12 |
| Utilization 52%, outline 1.6:1 | 51.4% synthesized, 55.5% routed; die 214.272 x 133.920 um | r12 |
| SLVT at most 28% of cells | 0.62% | r12 |
| Two complex samples per core cycle | 2000 residual samples per 1000 core cycles (the locked goal is 2000) | r12 |
| Skew 80 ps per domain | core 59.1, tx 47.0, fab 32.0 ps, and 59.0 ps across all trees in shift, at SS | r12 |
| Insertion 380 ps on core, 350 ps on tx (SS) | core 391.5 ps, tx 361.2 ps (the own check allows 5%) | r12 |
| Clock slew (sign-off's 60 ps at TT) | 47.0 ps | r12 |
| Signals to M7, M8 and M9 power | signals on M2 to M7, supply pins on M9; 0 router markers, no open or short, DRC clean outside the stock blocks' rule classes | r12 |
| Static IR drop 3% per rail | VDD 2.61%, VSS 2.40%, with the workload's activity | r12 |
| Adaptation loop at most 9 cycles | 6 cycles by construction | `doc/plan.rst` |
| Observation to residual at most 8 cycles | 4 cycles by construction | `doc/plan.rst` |

## Build and test

The test command, which `.ci/run` calls after `scripts/install_deps.sh`, is

    make ci

It runs the reference model's tests, the unit tests, the testbench through the sign-off command (`signoff run signoff/merganser_oeq.toml --only lock,design,bench,coverage,mutants`), the TAPS 4 simulation, the four-state and rate-switch simulations, the flow through global placement with its checks, the floorplan and scan check on the stitched database, and `signoff run --early` on the placed database. It ends with a line `steps: N passed, M failed`.

`make signoff` rebuilds the flow from a clean `build/flow` to the final database and GDS, runs the whole sign-off (`signoff run signoff/merganser_oeq.toml`), then the project's own checks and simulations, and last the hand-off views. From the power grid to the GDS, r10 took about two and a half hours on 8 threads, and synthesis comes on top. The own checks cover what the sign-off command does not measure: skew and insertion per domain, mode and corner (`scripts/clock_tree.tcl`), utilization, outline and the floorplan targets on the final database (`scripts/check_floorplan.tcl`), the SLVT share (`scripts/vt_share.tcl`), the scan shift through every chain of the final netlist (`tests/scan`), the rate switch (`tests/rate_switch`) and the four-state simulation after reset (`tests/xprop`).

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

The testbench's eleven runs pass through the sign-off command, bit-exact against its own model and against the reference model's vectors, with coverage (98.3% of lines, 97.1% of branches) and mutants at their bars, and they pass again on the final netlist (signoff's gatesim, 22 items, r12). Equivalence between the RTL, the synthesized netlist and the final netlist passes with the scan ports held inactive, and so do crossings, LVS, DRC, routing, the power grid, IR drop and the port budgets. Six mutants survive, each shown in `runs/r05_mutants.rst` to change nothing that the specification defines at the ports. The scan shift passes through all 16 chains of the final netlist (3,200 bits, 0 wrong, r12). The rate-switch simulation measures a shortest core pulse of 452 ps, and the four-state simulation finds no unknown control output after the resets.

## Open

Figures of r12 (flow of commit `ce3920c`). The first two items stand in `signoff/pending`.

- Setup at SS in wide and narrow: -17.4 ps on 2 FIFO `out_data` endpoints from `fab_out_ready`. The shift-mode hold repair adds a 36 ps buffer on that input after the functional setup repair has run. The last sizing in the reroute session did not see it, because its parasitics had no wires for the new buffer's nets. Repairing hold in shift first, or sizing on parasitics that include those nets, has not been tried.
- Data slew: 3 `tx_out_data` D pins over 320 ps at SS (worst 336 ps), on the long nets of the tx bus. TT and FF pass.
- Six mutants survive that change nothing the specification defines at the ports (r05).
- The fakeram and fakeregfile timing views are typical only, so every path through a macro is an estimate, and the macros' power is the specification's figure.
- A clean `make signoff` was not run in one piece. r10 and r11 were built stage by stage with the same scripts, and r11 and r12 reran only the stages from the ECO on.
