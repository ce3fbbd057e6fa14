r10: the r09 fixes, full flow and sign-off
==========================================

This run rebuilt the design from the power grid with the fixes for the r09 failures: its own straps for the coefficient store, SLVT clock buffers with 25 um clusters and root goals that allow for routing, 20% slew and capacitance margins in ``repair_design``, an ECO that repairs with 15 ps of setup margin, a hold repair in shift, and a full reroute. The flow is that of commit ``f13b6e2``, and the full sign-off ran with ``--record``.

Global route
------------

Two attempts failed on the way:

- The first gave every macro its own M5 to M7 straps. The capture data nets, pushed off the capture buffers, overflowed the middle capture channel by 209 after the global-route repair, and the stage stopped (``GRT-0116``). Only the coefficient store keeps its own straps now; the other macros dropped less than 2.4% with the core straps in r09.
- The second converged at first (0 overflow after 41 extra iterations), but the repair then added 319 slew buffers (the new 20% margin) and 85 hold buffers, and the incremental route after it left 180 overflows without stopping the stage. The stage now routes the whole design again after its repair, which converged after 12 extra iterations:

::

   Total          3703138        915551           24.72%             0 /  0 /  0
   worst slack max 6.94    worst slack min -7.77    Design area 15485 um^2 55% utilization.

Routing and ECO
---------------

Detailed routing took 31.6 minutes and ended with 0 violations. On the extracted wires the ECO found and repaired:

::

   eco: routed worst setup slack -62.0 ps, hold -1.2 ps
       final | 0 | 30 | 0 | 0 | 2 | +0.0% | 16.180 | -11345.6 | 0.0 | 0 | res_data[63]
   [INFO RSZ-0032] Inserted 6 hold buffers.
   shift: worst hold slack -22.9 ps
       final | 0 | 33 | 0 | +0.0% | 5.565 | 0.000 | u_obs_align.obs_input[11]$_SDFF_PP0_/D

The reroute of every signal wire took 29.8 minutes and ended with 0 violations.

Sign-off
--------

Setup, hold and IR drop now pass in every mode and corner, and so do all the other checks but two. The run ended ``SIGNOFF FAIL`` only because pending rows still stood for the checks that now pass (slack, IR and the record); with those rows removed the same results give ``SIGNOFF OPEN``:

::

   OPEN  electrical   10 of 19 items passed
   FAIL  slack        63 of 65 items passed   (pending rows under which nothing fails)
   FAIL  ir           2 of 3 items passed     (pending row under which nothing fails)
   OPEN  clocks       24 of 27 items passed
   SIGNOFF FAIL merganser_oeq (not signed off): 24 passed; failed: ir, slack, record; open: clocks, electrical

Worst slack per mode and corner, in ps:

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
     - +7.4
     - +210.0
     - +269.2
     - +25.0
     - +15.3
     - +7.4
   * - narrow
     - +7.4
     - +210.0
     - +320.2
     - +25.0
     - +15.3
     - +7.4
   * - shift
     - +5,863
     - +6,064
     - +6,173
     - +16.1
     - +8.1
     - +3.2

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Static drop, VDD
     - 2.89%
     - 2.61% (at a reference buffer)
   * - Static drop, VSS
     - 3.56% (at the coefficient store)
     - 2.40% (at a reference buffer)
   * - Data slew over 320 ps at SS
     - 92 pins, worst 412 ps
     - 70 pins, worst 436 ps
   * - Clock slew at TT (limit 60 ps)
     - 145 ps, 33 pins
     - 121 ps, 41 pins
   * - Insertion at SS, core and tx
     - 400.7 and 335.1 ps
     - 392.1 and 359.8 ps
   * - Skew at SS, core, tx and shift
     - 70.9, 33.0 and 71.6 ps
     - 79.2, 46.0 and 79.2 ps
   * - Signal wire
     - 536,322 um
     - 531,666 um
   * - Cells and utilization
     - 62,547, 55.9%
     - 61,289, 55.4%

Own checks on the final database: both insertion targets within 5% (core +12.1 ps, tx +9.8 ps), every skew within 80 ps, the scan shift through all 16 chains (3,200 bits, 0 wrong), 0.59% SLVT, and the floorplan check (utilization, 1.6 to 1 outline, keep-outs, pin sides, scan) all pass.

What is still open, and why
---------------------------

The data slew misses are long nets that ``repair_design`` judged on global-route parasitics, even with the 20% margin. The worst is a buffered net into FIR phase 0 (436 ps at ``u_fir.g_phase[0].u_phase/_12676_/B``), and the 84-load net in ``u_ref_tap`` that r09 showed is still at 350 ps. This record does not show how far the global-route estimate of each net was from its extracted value. A trial ``repair_design`` on the extracted r10 wires brought 76 violations at SS down to 25 with 41 buffers, so the ECO now runs it there.

The clock slew misses are the capture clock gate's tree, which the cluster diameter did not change (the gated tree was built as in r09). In two of its leaves the registers lie within 7 um of each other, between x = 153.8 and 156.5 um, while the leaf buffer stands at x = 105.4 um beside a dummy load of the tree builder, 50 um away. r09 read this as leaves 51 um wide, because it counted the dummy load among the sinks. The ECO now moves the buffer of every register leaf whose farthest register lies more than 30 um away to the middle of its registers. This also moves the latest capture write clocks earlier, and they set the core skew of 79.2 ps.
