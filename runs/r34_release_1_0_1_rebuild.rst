r34: release 1.0.1 rebuilt in a clean clone on a new machine, and release 1.1's checks that need no layout
=========================================================================================================

The machine was replaced between sessions, so no build of either release was at hand: run 14's routed database of release 1.1 (r33) is gone. This run starts release 1.1's sign-off again from an empty ``build/``, by ``make signoff``'s steps, in a clean clone at ``c9b4a83``, the commit that sets the ECO's ``nets_rerouted`` goal to the derived 1,643 again and lists run 14's 2,554 as a miss in ``signoff/pending``. Release 1.1 is not signed off at this record: its layout was not rebuilt within the session.

Build
-----

A clean clone of ``c9b4a83`` at ``/work/rel13``, beside the lock, whose ``build/`` links to an empty cache folder, with an empty HOME, after ``scripts/install_deps.sh``. The steps ran by hand in ``make signoff``'s order at 8 threads, with the steps that read no layout moved ahead of the flow, beside it:

- ``make final gds handoff`` (release 1.0's flow and views), from 22:21 UTC;
- beside it, ``make -k own-sims`` and ``make -k eco-sims`` (the simulations of both releases' RTL), ``signoff run signoff/merganser_oeq_eco.toml --only faults`` and ``--only lock,design,bench,coverage,mutants --record``, each with its own ``--out``;
- then ``signoff run signoff/merganser_oeq.toml``, ``make -k own-checks stage-checksums`` and ``make -k correlation model-ports``, and beside them ``make eco-handoff``.

CI's ``.ci/run`` ran on a clean clone of ``c9b4a83`` with an empty HOME at the same time, in the first 94 minutes: ``steps: 12 passed, 0 failed`` (5,669 s).

The flow took 4 hours 59 minutes (17,960 s) from the empty folder to the views, against 2 hours 6 minutes in r26 at the same thread count: the clock tree stage took 35 minutes, the global route 24, the first detailed route 73 and the reroute about 75, on a machine that ran CI, the simulations and two sign-off runs beside it. The processor of this machine reads as an Intel Xeon at 2.00 GHz. The whole ``make signoff`` target therefore does not fit in one working session here, which commit ``9b1d121`` answers by letting a stopped ``make signoff`` go on from its last saved stage (README, section *Build and test*).

Release 1.0.1
-------------

``signoff run signoff/merganser_oeq.toml`` on the rebuilt database, 1,964 s:

::

    SIGNOFF PASS merganser_oeq: 31 passed; not applicable: frozen, antenna, levels
    PASS  rebuilt      14 of 14 items passed
    PASS  faults       8 of 8 items passed, 653 s
    PASS  record       19 of 19 items passed
    figures: setup_slack_ns=0.016418 hold_slack_ns=0.01031 synth_cells=52935 die_area_um2=28695 cell_area_um2=7468.9
             wire_length_um=5.2931e+05 power_mw=169.11 timed_endpoints=36075 exceptions=50

``make stage-checksums`` gave the same SHA-256 for the DEF of all 18 stages as r19 (``runs/r19_release.rst``), so the layout is release 1.0's, and the figures are r27's. The own checks pass on it:

::

    PASS skew_core: worst 53.2 ps (at most 80 ps) in narrow slow
    PASS skew_tx: worst 51.1 ps, skew_fab 43.6 ps, skew_shift 57.5 ps
    PASS insertion_core: mean 379.0 ps in narrow, target 380 ps within 5 ps, -1.0 ps off
    PASS insertion_tx: mean 350.4 ps in wide, target 350 ps within 5 ps, +0.4 ps off
    PASS slvt_share: 401 of 62108 cells are SLVT, 0.65% (at most 28%)
    PASS scan_shift: exit 0 (16 chains, 5140 of 5140 scan flops on a chain)
    PASS utilization 51.44%, placed_utilization 55.57%, aspect 1.600 to 1, buffers and coefficient store in place
    PASS xprop, rate_switch (11 of 11 seeds), resets (16 runs)
    PASS correlation: 0 differences over 3.0 ps or endpoints timed by one side only

``make own-checks stage-checksums`` ran while the sign-off run did, and ``make correlation model-ports`` after it. ``make model-ports`` had finished two of its nine sessions (wide at SS and TT) after 13 minutes, beside the ECO's detailed route, when the session's time ran out, so it gave no verdict on this build; r31 passed it on the same views.

Release 1.1: the checks that read no layout
-------------------------------------------

::

    eco-sims:  PASS xprop; PASS rate_switch (11 of 11 seeds); PASS resets: failed: none (40 runs), 3,384 s
    faults:    PASS  faults   2 of 2 items passed, 2836 s   (note: 1 faults are planted only at a release)
    bench:     PASS  lock 2 of 2, design 14 of 14, bench 18 of 18, coverage 3 of 3, mutants 2 of 2, 1,625 s
               N/A   record   4 figures were written to runs/signoff.csv, not compared

The two faults of the ECO that are not release-only (``eco_fix_reverted`` and ``eco_slip_not_kept``) are runs of ``make eco-resets`` on a planted copy, so they read the patched RTL and no layout. Both were caught. The bench run with ``--record`` wrote the ECO's four bench figures to ``runs/signoff.csv`` (the same as release 1.0's, 2,000 samples per 1,000 core cycles), which are committed with this record. The mutants' survivors are the same five as on release 1.0.

Release 1.1: the layout
-----------------------

``make eco-handoff`` started after release 1.0's views. The ECO's synthesis, cones and placement repeat runs 12 to 14: 113 points changed or new with 683 gates in their cones, 691 cells added, 442 taken out, 1,047 touched nets and 596 nets of 1.0 released, and 16,385 guides of release 1.0 restored. Its detailed route was in its first pass when the session's time ran out, and the run was stopped there, so no ECO stage after the cones was saved and run 14's layout was not rebuilt.

Not run in this session: the ECO's layout past the cones, so its whole sign-off other than the items above (slack, IR drop, DRC, LVS, equivalence, crossings, gate simulation, ``frozen``, ``routing``, ``rebuilt`` and ``goals``), ``--release``, the own checks and model-ports on the ECO, and a single uninterrupted ``make signoff``.
