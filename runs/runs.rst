Runs
====

Every run of the flow that decided something, newest last. Up to r04 timing is at the slow corner (SS, 0.63 V, 100 C) in wide mode with the flow's SDC (904.2 ps, 27.2 ps setup uncertainty, 5% OCV, 10% on the macros' typical views, scan flops in place, ``scan_en`` free) and ideal clocks. From r07 on the clocks are propagated through the built trees, and from r09 on the figures are the sign-off command's, as the worst over all three modes (setup at SS, hold at any corner). Hold is at the fast corner unless the record says otherwise. Figures resting on the fakeram views are estimates, since those views are typical only.

``signoff.csv`` is written by ``signoff run ... --record`` and holds the figures of r19 for release 1.0 (a second sign-off run on the release run's database, with ``--record``) and the four bench figures of release 1.1 from r34 (``--only lock,design,bench,coverage,mutants --record`` on the patched copy), against which the sign-off's ``record`` check compares later runs. Release 1.1 has no recorded layout figures yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
     - Record
   * - r01
     - ``4d3f34f``
     - unplaced STA of ``oeq_fir``
     - -151 (F1)
     -
     -
     -
     -
     - 1,974 (FIR)
     -
     - `r01_fir_parity.rst`
   * - r02
     - ``ec5dc50``
     - synthesis, TAPS 2 and 3
     -
     -
     -
     -
     -
     - 6,529 and 7,807
     -
     - `r02_taps.rst`
   * - r03
     - ``4d3f34f``
     - placement, TAPS 3
     - -150.8
     - -287.6
     - -15.3
     - not run
     - not run
     - 7,936
     - 55.4%
     - `r03_place_taps3.rst`
   * - r04
     - ``05b5a81``
     - placement, TAPS 2
     - +64.7
     - 0
     - -15.0
     - not run
     - not run
     - 15,342 with macros
     - 54.9%
     - `r04_place_taps2.rst`
   * - r05
     - see record
     - bench, coverage and mutants
     -
     -
     -
     -
     -
     -
     -
     - `r05_mutants.rst`
   * - r06
     - see record
     - own checks on bad inputs
     -
     -
     -
     -
     -
     -
     -
     - `r06_own_checks.rst`
   * - r07
     - ``da200d9``
     - global route
     - -46.1
     - -563.7
     - -8.3
     - 0
     - not run
     - 15,625 with macros
     - 56%
     - `r07_cts_route.rst`
   * - r08
     - ``da200d9``
     - detailed route
     - -108.3
     - -11,778
     - -6.8
     - 0
     - 0 (router)
     - 15,625 with macros
     - 56%
     - `r08_detail_route.rst`
   * - r09
     - ``9c26c3d``
     - final database, GDS, full sign-off
     - -0.9
     - -1.9
     - -12.6 (shift, FF)
     - 0
     - 0 (router and deck)
     - 15,498 with macros
     - 55.9%
     - `r09_full_signoff.rst`
   * - r10
     - ``f13b6e2``
     - final database, GDS, full sign-off
     - +7.4
     - 0
     - +3.2 (shift, FF)
     - 0
     - 0 (router and deck)
     - 15,359 with macros
     - 55.4%
     - `r10_fixes.rst`
   * - r11
     - ``f462359``
     - ECO on r10, final database, GDS, full sign-off
     - -19.2
     - -59.9
     - +2.6 (shift, FF)
     - 0
     - 0 (router and deck)
     - 15,363 with macros
     - 55.4%
     - `r11_eco.rst`
   * - r12
     - ``ce3920c``
     - ECO on r10, final database, GDS, full sign-off
     - -17.4
     - -22.5
     - +3.4 (shift, FF)
     - 0
     - 0 (router and deck)
     - 15,387 with macros
     - 55.5%
     - `r12_eco.rst`
   * - r13
     - ``5ccaf74``
     - ECO on r10, final database, GDS, full sign-off
     - +15.7
     - 0
     - +2.0 (shift, FF)
     - 0
     - 0 (router and deck)
     - 15,523 with macros
     - 56% (flow report)
     - `r13_vt_eco.rst`
   * - r14
     - ``a879a79``
     - ECO on r10, final database, GDS, full sign-off: SIGNOFF PASS
     - +8.1
     - 0
     - +1.6 (shift, FF)
     - 0
     - 0 (router and deck)
     - 15,529 with macros
     - 55.56%
     - `r14_signoff_pass.rst`
   * - r15
     - ``a879a79``
     - ``make signoff`` from a clean clone: SIGNOFF FAIL, hold at FF
     - +22.3
     - 0
     - -14.2 (all modes, FF)
     - 0
     - 0 (router and deck)
     - 7,467.5 (sign-off's cell area)
     - not run
     - `r15_clean_rebuild.rst`
   * - r16
     - ``02d2ae5``
     - ECO on r10, final database, GDS, full sign-off: SIGNOFF PASS
     - +22.8
     - 0
     - +2.7 (shift, FF)
     - 0
     - 0 (router and deck)
     - 15,532 with macros
     - 55.57%
     - `r16_hold_fast.rst`
   * - r17
     - ``2fed373``
     - ``make signoff`` from a clean clone: SIGNOFF PASS
     - +10.3
     - 0
     - +2.6 (shift, FF)
     - 0
     - 0 (router and deck)
     - 15,532 with macros
     - 55.57%
     - `r17_clean_rebuild.rst`
   * - r18
     - ``e18f6b3``
     - r17's database timed again by the new final report: agrees with sign-off to 0.05 ps
     - +10.3
     - 0
     - +2.6 (shift, FF)
     -
     -
     -
     -
     - `r18_correlation.rst`
   * - r19
     - ``e18f6b3``
     - two builds from an empty ``build/``, identical DEFs at all 18 stages; ``make signoff`` from a clean clone beside the lock: SIGNOFF PASS
     - +16.4
     - 0
     - +10.3 (every mode, FF)
     - 0
     - 0 (router and deck)
     - 15,402 with macros
     - 55.57%
     - `r19_release.rst`
   * - r20
     - ``e18f6b3``
     - r19's first detailed route timed on scaled estimates and on its extraction
     - -88.5 (extracted), +11.3 (estimate)
     - -3,937.6 (extracted)
     - -38.9
     -
     -
     -
     -
     - `r20_estimate_trial.rst`
   * - r21
     - ``e18f6b3``
     - the ports through the wide SS Liberty model against the block: a first probe, not yet meaningful
     -
     -
     -
     -
     -
     -
     -
     - `r21_model_ports_probe.rst`
   * - r22
     - ``37e0639``
     - every Liberty view timed against the block's own port timing, on the reference build of ``e18f6b3``
     -
     -
     -
     -
     -
     -
     -
     - `r22_model_ports.rst`
   * - r23
     - ``40d9949``
     - the channel start latency fixed and checked; mutant survivor 1 caught
     -
     -
     -
     -
     -
     -
     -
     - `r23_start_latency.rst`
   * - r24
     - ``6f6b82c``
     - faults of this design, each caught by a sign-off item or own check
     -
     -
     -
     -
     -
     -
     -
     - `r24_faults.rst`
   * - r25
     - ``82e6edf``
     - directed reset runs, 16 of 16 pass
     -
     -
     -
     -
     -
     -
     -
     - `r25_resets.rst`
   * - r26
     - ``82e6edf``
     - release 1.0: ``make signoff`` from a clean clone and ``signoff run --release``, both SIGNOFF PASS; the same DEF as r19 at all 18 stages
     - +16.4
     - 0
     - +10.3 (every mode, FF)
     - 0
     - 0 (router and deck)
     - 15,402 with macros
     - 55.57%
     - `r26_release.rst`
   * - r27
     - ``a2206a8``, ``52bfe1f``
     - release 1.0.1: ``make signoff`` from a clean clone at another path, SIGNOFF PASS with ``rebuilt`` 14 of 14; ``signoff run --release`` SIGNOFF PASS; the same DEF as r26 at all 18 stages
     - +16.4
     - 0
     - +10.3 (every mode, FF)
     - 0
     - 0 (router and deck)
     - 15,402 with macros
     - 55.57%
     - `r27_release_1_0_1.rst`
   * - r28
     - ``dd3f792`` and later
     - release 1.1's patch on release 1.0's database: changed logic found by values and a Yosys proof, cones built and placed without moving a cell of 1.0, touched nets routed; setup missed from unbuffered fanout, fixed by keeping synthesis buffers
     - -1,080.5 (wide, SS)
     -
     - +7.8 (wide, FF)
     -
     - 0 (router)
     -
     -
     - `r28_eco_first_route.rst`
   * - r29
     - ``dd3f792``
     - release 1.1's tests: 28 directed reset runs and 11 bench runs pass on the patched copy; the 12 new link runs fail on release 1.0's RTL; the decoder's new mutant caught
     -
     -
     -
     -
     -
     -
     -
     - `r29_eco_tests.rst`
   * - r30
     - ``9abc685`` (1.0.1), ``62d783a`` (run 10)
     - release 1.0.1 again from a clean clone: SIGNOFF PASS, same DEF at all 18 stages; release 1.1's patch routed with 1.0's other wires held (1,249 nets), closure setup +15.2 ps, hold +9.2 ps (shift FF); ECO sign-off fails electrical and drc
     - +15.2 (ECO)
     - 0
     - +9.2 (ECO)
     - 0
     - 114 (ECO)
     -
     -
     - `r30_eco_routing.rst`
   * - r31
     - ``5dbe8f4`` to ``0515faf``
     - release 1.0.1 rebuilt in a clean clone (SIGNOFF PASS, 31 passed, same DEF at all 18 stages); release 1.1 with the slip monitor mend: 683-gate cone, 691 cells added and 442 taken out, routed in the patched database; detailed route at 1 violation, no closure yet
     - +16.4 (1.0.1)
     - 0 (1.0.1)
     - +10.3 (1.0.1)
     - 0
     - 0 (1.0.1); 1 (ECO router)
     - 15,402 with macros (1.0.1)
     - 55.57% (1.0.1)
     - `r31_eco_slip.rst`
   * - r32
     - ``ae7bcf6`` (run 13's route), ``7467552`` (repair and closure)
     - release 1.1 run 13: route ended at pass 20 with one M2 spacing marker at capture buffer 3; whole ECO sign-off before the repair stage fails routing, goals (2,530 nets rerouted) and record only; the repair stage leaves one marker of the same kind
     - +15.7 (ECO)
     - 0 (ECO)
     - +10.2 (ECO)
     - 0
     - 1 (ECO router and sign-off routing check)
     - 7,489.5, sign-off's cell area (ECO; 7,468.9 in 1.0.1)
     -
     - `r32_eco_marker.rst`
   * - r33
     - ``601b165`` (repair stage, run 14)
     - release 1.1 run 14: the repair stage routes the 31 nets within 1 um of the marker with capture buffer 3's east edge blocked on M2 and on M3's first track: 0 markers; sign-off's routing and frozen checks pass; 2,554 nets rerouted; whole sign-off not run
     - +15.57 (ECO, flow's report)
     - 0 (ECO, flow's report)
     - +10.32 (ECO, flow's report)
     -
     - 0 (ECO router and sign-off routing check)
     -
     -
     - `r33_eco_repair.rst`
   * - r34
     - ``c9b4a83`` (clean clone, new machine)
     - release 1.0.1 rebuilt from an empty ``build/``: SIGNOFF PASS (31), the same DEF as r19 at all 18 stages, own checks pass (model-ports unfinished); release 1.1's faults (2 of 2), bench, coverage and mutants pass on the patched copy; the ECO's route stopped in its first pass at the session's end
     - +16.4 (1.0.1)
     - 0 (1.0.1)
     - +10.3 (1.0.1)
     - 0
     - 0 (1.0.1)
     - 7,468.9 (1.0.1)
     - 55.57% (1.0.1)
     - `r34_release_1_0_1_rebuild.rst`
