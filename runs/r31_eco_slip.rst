r31: release 1.1 with the slip monitor mend, routed in the patched database, and release 1.0.1 rebuilt in a clean clone
=====================================================================================================================

Release 1.1's patch now holds the slip monitor mend beside the link-reset change, and the ECO was laid out once with both. This record covers the clean-clone build that ``make signoff`` runs, the new cone, the new way the patch is routed, and the ECO's closure and sign-off.

Release 1.0.1 in a clean clone
------------------------------

A clean clone of ``5dbe8f4`` at ``/work/rel12``, beside the lock, with an empty ``build/`` and an empty HOME, ran ``make signoff``'s recipe for release 1.0 at 8 threads: ``make final gds handoff``, ``signoff run signoff/merganser_oeq.toml``, the own checks and simulations, ``make correlation``, ``make model-ports`` and ``make stage-checksums``. The commits pulled into the clone while it ran change no input of release 1.0's stages. The flow took 2 hours 56 minutes from the empty folder to the GDS, on a machine shared with CI and the ECO's routing.

::

    SIGNOFF PASS merganser_oeq: 31 passed; not applicable: frozen, antenna, levels
    PASS skew_core: worst 53.2 ps (at most 80 ps) in narrow slow, u_capture/ram_enable[0]$_SDFF_PP0_/CLK to u_capture/write_observation[28]$_SDF
    PASS insertion_core: mean 379.0 ps in narrow, target 380 ps within 5 ps, -1.0 ps off
    PASS insertion_tx: mean 350.4 ps in wide, target 350 ps within 5 ps, +0.4 ps off
    PASS scan_shift: exit 0
    PASS xprop: exit 0
    PASS rate_switch: offsets 21 7 24 49 85 114 130 152 180 193 221 ps
    PASS resets: failed: none
    PASS correlation: 0 differences over 3.0 ps or endpoints timed by one side only, worst 20 endpoints of each side in each mode and corner
    PASS model_ports: 9 runs, 23142 port checks, 0 groups or classes of ports over 5 ps without a confirmed cause

Every own check passed (skew and insertion, SLVT, scan through all 16 chains, floorplan, four-state, rate switch and the 16 directed reset runs), and ``make stage-checksums`` gave the same SHA-256 for the DEF of all 18 stages as r19 (``runs/r19_release.rst``), so the layout is release 1.0's.

The ECO's stages then ran in the same clone (below), as ``make signoff-eco`` runs them.

The slip monitor mend
---------------------

In release 1.0 the slip flag of ``oeq_obs_align`` was recomputed every cycle from the pointer distance, so it fell again when the distance came back into the window, and the engine looked at it only while adapting. A slip that was over by the end of a channel start was lost, and a recorded slip did not carry into the next start. The patch keeps the flag from its first out-of-window compare while ``CONTROL.enable`` is set until the next snap clears it, and the engine's existing test in its adapt state then freezes the channel after the first word that can carry a residual. Eight directed runs (``slip_start_*`` and ``slip_switch_*`` in ``tests/resets/run.sh`` of the patched copy) fail on the patch without the mend with the outcomes of the failing cases (``STATUS`` 0x783 and 0x48b) and pass with it. ``make eco-resets`` passes 40 of 40 runs, and ``make eco-bench-check`` passes the bench (18 of 18), coverage and mutants, with the same five survivors as before.

The new cone
------------

``make eco-cones`` on the patch with the mend:

::

    eco_cones: 111 points differ in value, 1156 differ in structure alone
    eco_cones: Yosys proves 1154 of 1156 points the same, 2 differ
    eco_cones: 113 points changed or new, 0 removed, 683 gates in their cones

Against r28's cone of the link change alone (511 gates), the slip flag brings 172 gates. Synthesis maps the pointer compare of ``oeq_obs_align`` anew, no net of release 1.0 has the same function as its output, so the cone reaches back to the pointer registers (``a0_ptr``, ``distance_at_snap`` and ``u_ref_tap/wp_core``). A ``keep`` attribute on the compare's output was tried and gave 685 gates, so it was left out.

Routing in the patched database (run 12)
----------------------------------------

Runs 7 to 11 (r30) routed the patch in a scratch session with release 1.0's wires held as special wiring, and each left spacing markers that the router had not checked against the held wires. Run 12 routes in the patched database itself (``eco/eco_reroute.tcl``), as run 6 did, with two changes that runs 8 and 11 had shown to be needed: the nets of 1.0 whose M1 or M2 wires covered a pin of a new cell lose their wires, and they keep their global route of release 1.0, so they are routed along their old paths. The touched nets get an incremental global route.

::

    eco: 691 cells added, 442 taken out, 66793 cells now against 66544 with fill
    eco: 596 nets of 1.0 with wires over a pin of a new cell are routed again too
    eco: 1047 nets to route again
    eco_reroute: 1047 touched nets routed globally, 16385 guides of release 1.0 restored on 596 nets of 1.0

The detailed route found 7,558 violations in its first pass and took them to 1,465, 1,075, 532, 477, 410, 394, 353, 318, 274, 191, 27 and 5 in the next twelve, most of them shorts and end-of-line spacing on M2 and M3 next to the new cells. Its stubborn-tile and guide-tile passes then took the last five to one, an M2 metal-spacing violation, which held from the 17th pass to the 50th. Each of those passes took under a minute. The 51st, a guide-tile pass, then ran one worker on one thread for about 45 minutes (``FlexGCWorker`` end-of-line checks inside ``FlexDR::guideTilesFlow``, read by gdb) and ended at the same one violation. The 58th, the next guide-tile pass, had run the same way for more than 45 minutes when the session ended, so the route never reached its 64th pass and saved no database. The route ran at 8 threads on a machine shared with release 1.0's sign-off and with CI until about its twelfth pass.

A detailed route of release 1.0's own database
----------------------------------------------

To see what a new router session makes of release 1.0's wires, one small net of release 1.0 (``_0124_``, six guides) lost its wires in a copy of release 1.0's ``5_5_reroute`` database, and a detailed route ran on it at 8 threads. Its first and second passes both reported 127 violations, 72 of M1 and 55 of M2 metal spacing. The router had reported none at the end of that stage of release 1.0, and sign-off's DRC finds none in release 1.0 (``drc`` passes above). The same route on release 1.0's final database, with fill, also reported 127 in its first pass. So a router session that reads release 1.0's database starts from violations that are not in the layout as sign-off reads it, and the ECO's route may spend passes on them. The test was stopped after its second pass (about 9 minutes a pass). A repair stage that routes the nets at the route's last markers in a session of its own was written and tried in this test only. It met the same 127, so it is not part of the flow.

State at this record
--------------------

The ECO has no closure, sign-off, views or picture from run 12 yet, because its detailed route had not ended. The goal on ``nets_rerouted`` (1,643, the touched nets and the nets over new pins) leaves out the nets that the repair moves, because their count is not known until the route ends.

Whether the one violation that the router could not clear is in the layout as sign-off reads it is not known, because no DRC report of run 12 exists yet. The next step is to end the detailed route before its guide-tile passes (``-droute_end_iter``), save the database, and judge the markers that are left with sign-off's ``drc`` before spending more router passes on them.

Not run: the ECO's sign-off, ``--release`` with its three faults (``eco_fix_reverted``, ``eco_slip_not_kept``, ``eco_obs_sync_two_stages``), ``make eco-model-ports`` and the own checks on the ECO. ``eco_slip_not_kept`` has not yet been seen to fail ``make eco-resets``; the eight runs that it must fail were seen to fail on the patch without the mend.
