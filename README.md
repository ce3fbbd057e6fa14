# Merganser-OEQ

Merganser-OEQ is the observation-path adaptive equalizer of an eight-transmit wideband radio transceiver. It taps the 512-bit transmit bus, keeps the last 256 samples of every channel in its own reference buffer, and runs a two-phase complex sign-error LMS FIR on the selected channel's reference against the observation stream, two complex samples per core cycle. Residuals leave on the north edge every cycle, and configuration and captures travel as packets on the fabric link. The block is one flat level, `merganser_oeq`, in ASAP7 at 1105.92 MHz (SS, 0.63 V, 100 C) with 17 SRAM macros.

![Routed layout, run r08](runs/r08_route.png)

The design is routed with no router markers, but misses setup after extraction and has no GDS or sign-off run yet, so nothing is signed off. Each figure names its run in `runs/runs.rst`: r04 is the placement at commit `05b5a81`, r07 the trees and global route and r08 the detailed route, both with the flow of commit `da200d9`.

| Target (the specification's) | Measured | Where |
|---|---|---|
| Clock 1105.92 MHz (904.2 ps) at SS in wide mode | placed WNS +64.7 ps with ideal clocks (r04); after the tree +21.9 ps; at global route -46.1 ps (r07); routed and extracted -108.3 ps, TNS -11.8 ns on 495 endpoints (r08) | r04, r07, r08 |
| Hold, 8 ps uncertainty, closes at FF | +8.3 ps after the tree, -8.3 ps at global route (r07), -6.8 ps routed (r08) | r07, r08 |
| About 48,000 cells | 53,153 synthesized, 48,574 without buffers and ties, TAPS 2 | r02 |
| Utilization 52%, outline 1.6:1 | 51.75% synthesized, 54.9% placed; die 214.272 x 133.920 um | r04 |
| SLVT at most 28% of cells | 0% (99.4% LVT, 0.6% RVT) | r04 |
| Two complex samples per core cycle | 2000 residual samples per 1000 core cycles (the locked goal is 2000) | bench workload run, r05 |
| Skew 80 ps per domain, insertion 380 ps core, 350 ps tx | skew 50.9 core, 45.8 tx, 37.7 fab, 56.5 ps across all trees in shift; insertion 396.0 ps core, 372.6 ps tx at SS | r07 |
| Signals to M7, M8 and M9 power | routed signals on M2 to M7 only, supply pins on M9; 0 router markers, 0 antenna violations | r08 |
| Static IR drop 3% per rail | 2.49% VDD, 1.96% VSS, estimated (typical corner, activity 0.2, no clock tree) | flow `make flow-ir` at TAPS 3, before r04 |
| Adaptation loop at most 9 cycles | 6 cycles by construction | `doc/plan.rst` |
| Observation to residual at most 8 cycles | 4 cycles by construction | `doc/plan.rst` |

## Build and test

The test command, which `.ci/run` calls after `scripts/install_deps.sh`, is

    make ci

It runs the reference model's tests, the unit tests, the testbench through the sign-off command (`signoff run signoff/merganser_oeq.toml --only lock,design,bench`), the TAPS 4 simulation, the flow through global placement with its checks, the floorplan and scan check, and `signoff run --early` on the placed database. It ends with a line `steps: N passed, M failed`.

Other targets: `make synth`, `make floorplan`, `make place` (each stage reruns only when the content of its inputs changes, with databases in `build/flow/`), `make model-test`, `make unit-test`, `make bench-check`, `make check-floorplan`, `make flow-ir`. `build/` may be a link to a cache folder; nothing in it is committed.

## Tools

The flow and checks use what the machine image provides: OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform and the fakeram and fakeregfile macros, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with pytest (installed by `scripts/install_deps.sh` where missing), and the sign-off command `signoff`, which is the project's sign-off. Only SIGNOFF PASS counts as signed off.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets and derivations.
- `doc/interface.rst`: ports, formats, packets, registers, captures, contention outcomes and resets, enough to verify from.
- `doc/design_review.rst`: faults found in the plan, with their fixes and covering tests.
- `doc/integration.rst`: notes for chip integration.
- `runs/runs.rst`: the run table, with a record of each run that decided something.

## Verification status

The testbench's eleven runs pass through the sign-off command, bit-exact against its own model and against the reference model's vectors, with coverage and mutants at their bars (r05). Six mutants survive at the default seed, each shown in `runs/r05_mutants.rst` to change nothing that the specification defines at the ports. The bench also passes on the synthesized netlist from random and all-ones starts (signoff's gatesim, 11 of its 12 items; the twelfth needs the final netlist). The rate-switch simulation measures a shortest core pulse of 452 ps, and the four-state simulation finds no unknown control output after the resets.

## Open

- The ECO stage's repair meets setup (+6.0 ps) and hold on the routed parasitics, but its incremental detailed route of the 166 touched nets fails (2.1 million markers in the first pass), so there is no final database, GDS or full sign-off run yet. Nothing is signed off, and RTL freeze is not declared (r08).
- The worst setup paths run from `u_lms/cap_valid` to the capture write registers under the north band (-108.3 ps routed). A register stage for the capture inputs next to the band is the planned RTL change (r07, r08).
- Insertion delay is over its targets by 16 ps on `core` and 23 ps on `tx` (r07).
- The power and IR figures are estimates from the placed netlist without a workload.
- Six mutants survive that change nothing the specification defines at the ports (r05).
