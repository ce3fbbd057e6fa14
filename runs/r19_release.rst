r19: two builds of one commit from an empty ``build/``, and the release run
============================================================================

Both builds are of commit ``e18f6b3`` at 8 threads, each from an empty ``build/``:

- B ran ``make gds`` in the project's checkout, with ``build/`` a new empty cache folder, and then ``signoff run signoff/merganser_oeq.toml --out build/signoff/b``.
- A is the release run: ``make signoff`` in a clean clone placed beside the lock folder, so that sign-off's ``lock`` check compares it, with an empty ``build/``. ``make signoff`` rebuilds the flow, runs the whole sign-off, the own checks and simulations, and writes the hand-off views.

The two ran side by side, with A started 20 minutes after B. Their detailed routes and reroutes took turns, since two of them do not fit in memory together: A's first route waited 14 minutes and its reroute 31 minutes for B's, and B's reroute 31 minutes for A's route. A took 3 hours 2 minutes from the start of synthesis to the GDS, so about 2 hours 17 minutes of work on a machine that ran both builds.

A rebuild that repeats
----------------------

``scripts/stage_checksums.sh`` wrote the DEF of every saved stage of each build and listed its SHA-256. The two lists are identical at all 18 stages, from synthesis to the filled final database::

   db92ef69500f70be2833f2116e68f1185ceddbd89d71df2e873dd19f86e68d7a  1_synth
   8daff74a7b29deff4d4e16b88bd19a7d0d5c71625829d2a0f8da44ca188a14e0  2_1_floorplan
   51530cf409c41b7dbfa85491706aa157c34414569d22a74263b1099755ac7a59  2_2_power
   1cfc424e7f9aad51e585e380f9048eb87f18ae2f454b68ec48aa79fde38782f0  3_1_global_place
   25798e5f7094441ad642bc3431098441ffc5c153dddb931d622c92bea6fe4cf5  3_2_repair
   8d11974d95c8fb56132090927dd52b659c6dedeb9905031b1f5bdf506e137843  3_place
   3b21f463fd5b97725601fc7b392606cbc3c413e6a09441fb1e28873e4c1faa65  4_1_scan
   95576e9bb6efd50c3fc051e7fa79bfe84de59540d9fa10cbcd32f23f265d6061  4_2_tree
   7ee9f410e2e3560268ebdf8cd7ca233c88cea99debebb940050a96205dd59001  4_3_macro_tree
   9eda469df070a2ce125c4436fe44bcfa4b86e274cc053a972d3a9448fed3bb51  4_cts
   713e7606ec051c8dd65d5832c7a9ebb366cc67cfec5d07f2836c45229e622514  5_1_grt
   f7eb15dccfa249c01341d84d37b63e2035eab7e1dcf47fa1ab8869b4ac0a99e4  5_2_route
   433c9b502a75211e1aec0da758fecbaa379cb408fcb6048664dd3c479327bef2  5_3_eco
   34bc9ccbc86c68030ff319da6ad6f06c13c8258f098a1a2781304489285ce50c  5_3_hold
   dd3c1cf8e042e1f47ec4527d60ea5c37cb5c724c00c0b82a46b2b848ca4a1f13  5_4_shift
   77f30e688e9f7a8f25eea651b1bc50c1f0b4b10ee68d35781827ab713dd8f9e7  5_5_reroute
   9ba7172b73b0c06e9109ed19bf2ffae5e1d9b42896c8f2e3d36945df2b106439  5_6_closure
   bfa03f06c52ba00636f6d2c0c4ee978600365947b170966b94c5c564b3d3041e  6_final

The figures of the two sign-off runs are identical too. The DEFs of r17's stages matched these through scan stitching (the ``4_1_scan`` checksum is r17's), and the clock tree stage differs by design: its root delays now end in a cell of the size and Vt that lands nearest the goal. The script was seen to fail: on r17's build folder, which has no ``5_6_closure`` stage, it stopped with ``stage_checksums: .../5_6_closure.odb is missing`` and exit 1.

Before the fix, runs of one stage on one database repeated in two trials in this session (the tree, macro tree and tree repair stages, each run twice), so the address order that breaks the repeat does not show every time. Between r14 and r15 it moved the loads of ``clk_core_delay_1``; between r14's and r17's tree repair it flipped one hold buffer's orientation.

Insertion on target
-------------------

The tree stage's last root delay cell landed each placement estimate within 2.5 ps of its goal (core ``BUFx3_ASAP7_75t_SL``, 1.2 ps; tx ``BUFx4_ASAP7_75t_SL``, 0.3 ps). On the rerouted wires the closure stage measured core at 380.4 ps in wide and 379.0 ps in narrow, and tx at 350.4 ps, against targets of 380.7 (halfway between the modes) and 350 ps, so its trim swapped no cell. The own check on the final database, now held to 5 ps, reads::

   PASS insertion_core: mean 379.0 ps in narrow, target 380 ps within 5 ps, -1.0 ps off
   PASS insertion_tx: mean 350.4 ps in wide, target 350 ps within 5 ps, +0.4 ps off

In wide mode core is 380.4 ps. The trim was tried on r17's rerouted database, where the trees were 11 ps over: it moved core from 391.4 to 382.8 ps (its two root cells to SLVT, the most that they give) and tx from 361.5 to 350.2 ps, and the macro branches with them, to within 3 and 8 ps of the registers' shift.

What each stage after routing did
---------------------------------

From the stage logs of B (A's are the same)::

   5_2 detail route     0 violations at the end; setup on the extracted wires -88.5 ps, hold -38.9 ps (both corners)
   5_3 eco              4 clock leaf buffers moved to their registers; 3,860 tie cells, one for each load;
                        144 slew violations, 122 buffers and 4 resizes; 44 slow nets split by a buffer;
                        setup by sizing to +15.4 ps (31 cells)
   5_3 hold             hold at FF alone -30.2 ps, 52 hold buffers, +10.1 ps
   5_4 shift            shift hold -13.8 ps, 77 hold buffers (margin 10 ps)
   5_5 reroute          every signal wire again, 0 violations (34 minutes, 21.9 GB)
   5_6 closure          trim: 0 swaps; round 1: 13 cells slower for hold (11 of them launching scan flops,
                        LVT to RVT, on direct scan connections), 18 cells faster for setup (resizer's Vt swaps);
                        round 2: nothing left under the targets

Every post-route stage still earns its place here. The ECO repairs what the global route's estimate hid: slew on the extracted wires and 88 ps of setup. The hold stages add buffers, which need the reroute. The closure stage then repairs what the reroute moved, 39 ps of setup at SS in the functional modes and hold on the scan connections, without a wire change. The last commit's closure stage replaces the earlier Vt stage, which had two sessions of its own.

The closure stage's summary::

   narrow SS setup     16.4 ps (0 under 15)  hold     29.5 ps (0 under 10)
   shift  SS setup   5868.3 ps (0 under 15)  hold     26.9 ps (0 under 10)
   wide   SS setup     16.4 ps (0 under 15)  hold     29.5 ps (0 under 10)
   narrow FF setup    311.2 ps (0 under 15)  hold     10.3 ps (0 under 10)
   shift  FF setup   6160.5 ps (0 under 15)  hold     10.3 ps (0 under 10)
   wide   FF setup    270.1 ps (0 under 15)  hold     10.3 ps (0 under 10)

Parasitics before routing against the extraction
------------------------------------------------

The parasitics that the global route estimates were written for B's ``5_1_grt`` database (``scripts/estimate_spef.tcl``) and compared net by net with the extraction of the routed wires of the same netlist (``5_3_eco_before.spef``; ``scripts/spef_compare.py``)::

   62821 and 62821 nets, 62821 in both; capacitance in fF, resistance in ohm
   second file against the first, summed over the nets of each group:
   clock nets                       321 nets  capacitance x0.801 (median x0.742)  resistance x0.795
   signal nets                    62500 nets  capacitance x0.942 (median x0.588)  resistance x0.829
   signal, 0 to 1 fF              48459 nets  capacitance x0.574 (median x0.488)  resistance x0.676
   signal, 1 to 3 fF               6802 nets  capacitance x0.897 (median x0.884)  resistance x0.875
   signal, 3 to 10 fF              4575 nets  capacitance x0.996 (median x0.994)  resistance x0.903
   signal, 10 to more fF           2664 nets  capacitance x1.055 (median x1.060)  resistance x0.926

The estimate is 20% high on the clock nets, about 6% low on the capacitance of long signal nets and 7 to 10% high on their resistance, and far too high on the 48,000 short nets under 1 fF. r17's database gave the same ratios to within a point. A scale by layer class built from these ratios moved setup by a few picoseconds only, against a 100 ps loss on the extracted wires (r20), so no calibration was put into the flow. The script ``spef_compare.py`` was seen to fail: given files without nets it stopped with ``no net in /dev/null`` and exit 1.

Sign-off of the release run (A)
-------------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  bench        18 of 18 items passed, 68 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 71 s
   PASS  crossings    18 of 18 items passed, 75 s
   PASS  coverage     3 of 3 items passed, 85 s
   PASS  grid         7 of 7 items passed, 170 s
   PASS  mutants      2 of 2 items passed, 194 s
   PASS  lvs          7 of 7 items passed, 202 s
   PASS  electrical   19 of 19 items passed, 253 s
   PASS  parasitics   3 of 3 items passed, 254 s
   PASS  corners      14 of 14 items passed, 255 s
   PASS  slack        63 of 63 items passed, 256 s
   PASS  power        6 of 6 items passed, 261 s
   PASS  gatesim      22 of 22 items passed, 261 s
   PASS  macros       15 of 15 items passed, 386 s
   PASS  rtl          6 of 6 items passed, 394 s
   PASS  ir           2 of 2 items passed, 404 s
   PASS  drc          3 of 3 items passed, 404 s
   PASS  routing      6 of 6 items passed, 462 s
   PASS  clocks       27 of 27 items passed, 672 s
   PASS  constrained  26 of 26 items passed, 672 s
   PASS  exceptions   3 of 3 items passed, 673 s
   PASS  sdc          33 of 33 items passed, 673 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_samples_per_kcycle=2000 bench_steady_start_ns=1635 bench_steady_end_ns=3895 bench_cycles=4336 synth_cells=52935 die_area_um2=28695 core_area_um2=27948 cell_area_um2=7468.9 wire_length_um=5.2931e+05 power_mw=169.11 period_ns=0.9042 setup_slack_ns=0.016418 hold_slack_ns=0.01031 timed_endpoints=36075 exceptions=50 excepted_endpoints=1628 max_delays_ns=14.261
   SIGNOFF PASS merganser_oeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` compared the project with the lock folder, including its new goal of at most 28,700 um2 on ``die_area_um2`` (28,695.3 um2). ``record`` compared with r17's figures and passed. A second sign-off run on the same database, with ``--record``, gave SIGNOFF PASS again (28 passed; ``record`` wrote its 17 figures instead of comparing them) and renewed ``runs/signoff.csv``. Worst slack per mode and corner, in ps, from sign-off's report:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - wide
     - +16.4
     - +209.9
     - +270.1
     - +29.5
     - +18.1
     - +10.3
   * - narrow
     - +16.4
     - +209.9
     - +311.2
     - +29.5
     - +18.1
     - +10.3
   * - shift
     - +5,868
     - +6,061
     - +6,161
     - +26.9
     - +18.1
     - +10.3

Clock slew at TT is 57.3 ps at ``u_capture/ram_enable[0]`` (limit 60; r17 48.2 ps). Port skew is at most 32.1 ps. Static drop is VDD 2.62% and VSS 2.40%. Power is 169.1 mW in wide mode at TT with the workload's activity. Utilization is 51.44% synthesized and 55.57% routed, in a die of 214.272 x 133.920 um. The own checks all pass: skew at SS core 53.2, tx 51.1 and fab 43.6 ps, 57.5 ps across the trees in shift; insertion as above; SLVT 0.65% of cells; the floorplan targets; the scan shift through all 16 chains (3,200 bits, 0 wrong); the four-state and rate-switch simulations.

Flow and sign-off
-----------------

``scripts/correlate.py`` compared the flow's final reports of A with A's sign-off. It ran by hand after ``make signoff``, with the command that ``make correlation`` runs; commit ``e18f6b3`` did not have that target yet::

   mode   corner side   endpoints  worst flow  worst s/o  max |diff|  at
   wide   SS     setup         20        16.4       16.4        +0.0  u_capture/u_fifo/storage[5][51]$_SDFFCE_PN0P_/D
   wide   SS     hold          20        29.5       29.5        +0.0  u_fir.g_phase[1].u_phase/sum_i[24]$_SDFF_PP0_/SI
                 endpoints timed for setup: flow 12027, sign-off 12027; references 3 compared
   wide   TT     setup         20       209.9      209.9        -0.0  u_capture/u_fifo/out_data[18]$_SDFFE_PP0P_/D
   wide   TT     hold          20        18.1       18.1        -0.0  u_capture/u_fifo/storage[7][1]$_SDFFCE_PN0P_/SI
                 endpoints timed for setup: flow 12027, sign-off 12027; references 3 compared
   wide   FF     setup         20       270.1      270.1        -0.0  u_ref_tap/tx_stage1_data[457]$_SDFF_PP0_/D
   wide   FF     hold          20        10.3       10.3        -0.0  u_capture/u_fifo/u_sync_wptr.stage2[2]$_DFF_P_/SI
                 endpoints timed for setup: flow 12027, sign-off 12027; references 3 compared
   narrow SS     setup         20        16.4       16.4        -0.0  u_capture/u_fifo/out_data[45]$_SDFFE_PP0P_/D
   narrow SS     hold          20        29.5       29.5        +0.0  u_fir.g_phase[1].u_phase/sum_i[24]$_SDFF_PP0_/SI
                 endpoints timed for setup: flow 12027, sign-off 12027; references 3 compared
   narrow TT     setup         20       209.9      209.9        -0.0  u_capture/u_fifo/out_data[12]$_SDFFE_PP0P_/D
   narrow TT     hold          20        18.1       18.1        -0.0  u_capture/u_fifo/storage[7][1]$_SDFFCE_PN0P_/SI
                 endpoints timed for setup: flow 12027, sign-off 12027; references 3 compared
   narrow FF     setup         20       311.2      311.2        +0.0  u_capture/u_fifo/out_data[41]$_SDFFE_PP0P_/D
   narrow FF     hold          20        10.3       10.3        -0.0  u_capture/u_fifo/u_sync_wptr.stage2[2]$_DFF_P_/SI
                 endpoints timed for setup: flow 12027, sign-off 12027; references 3 compared
   shift  SS     setup         20      5868.3     5868.3        +0.0  u_capture/u_fifo/out_data[9]$_SDFFE_PP0P_/D
   shift  SS     hold          20        26.9       26.9        +0.0  u_capture/u_fifo/storage[4][30]$_SDFFCE_PN0P_/SI
                 endpoints timed for setup: flow 12021, sign-off 12021; references 1 compared
   shift  TT     setup         20      6060.8     6060.8        +0.0  u_capture/u_fifo/out_data[11]$_SDFFE_PP0P_/D
   shift  TT     hold          20        18.1       18.1        -0.0  u_capture/u_fifo/storage[7][1]$_SDFFCE_PN0P_/SI
                 endpoints timed for setup: flow 12021, sign-off 12021; references 1 compared
   shift  FF     setup         20      6160.5     6160.5        +0.0  u_capture/u_fifo/out_data[5]$_SDFFE_PP0P_/D
   shift  FF     hold          20        10.3       10.3        +0.0  u_capture/g_capture[5].u_cap_ram/u_macro/wd_in[45]
                 endpoints timed for setup: flow 12021, sign-off 12021; references 1 compared
   PASS correlation: 0 differences over 3.0 ps or endpoints timed by one side only, worst 20 endpoints of each side in each mode and corner

Every difference is under 0.05 ps, both time the same endpoints, and ``at_mean_arrival`` takes the same reference registers. The closure stage's own summary above, timed on the same wires before fill, read the same worst slacks as sign-off in every mode and corner.

Report excerpts
---------------

- Worst setup at SS, wide: +16.4 ps, ``fab_out_ready`` (input port, clocked by ``fab``) to ``u_capture/u_fifo/out_data[48]``; next, +16.7 ps from ``u_capture/u_executor/read_buffer[1]`` on ``core``.
- Worst hold at FF, shift: +10.3 ps, ``u_capture/u_fifo/storage[7][28]`` to the next flop of its chain; next, +10.4 ps from ``u_lms/cmd_rdata[10]``.
- Global route (B and A alike): no overflow on any layer after the repair route; M2 38.4%, M3 35.1%, M4 27.8% used.
- Detailed route and reroute: 0 router violations; sign-off's router check 0 markers, DRC 0 violations outside the 43,282 markers in the 18 rule classes that stock blocks break.

Hand-off views
--------------

The text views of A's hand-off (the LEF, nine Liberty models, three SDC files and the pin order) are committed under ``views/``, each with a first line that ``flow/view_headers.sh`` adds and that names ``make handoff`` as their generator. ``make handoff`` was then run on B's database with that script: all 14 views came out byte-identical to A's, and ``signoff run signoff/merganser_oeq.toml --only rebuilt`` compared the committed views with B's and passed (14 of 14 items). ``make signoff`` now writes the views before sign-off runs, so that the ``rebuilt`` check finds them; that order has not yet had a full run of its own. ``flow/view_headers.sh`` was seen to fail on a folder without views (``merganser_oeq.lef is missing``, exit 1).
