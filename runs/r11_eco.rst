r11: ECO for the last slew misses
=================================

This run restarted from the r10 routed database (the stages before the ECO were unchanged) with two additions to the ECO. The buffer of every register clock leaf whose farthest register lies more than 30 um away is moved to the middle of its registers, and ``repair_design`` runs on the extracted wires before the sizing repair. The flow is that of commit ``f462359``, and the sign-off ran with ``--record`` (r12 later recorded over it).

::

   eco: clkbuf_3_6__f_u_capture\/u_clock_gate.gclk moved to the middle of its 8 registers, the farthest 55.9 um away
   eco: clkbuf_3_7__f_u_capture\/u_clock_gate.gclk moved to the middle of its 10 registers, the farthest 59.4 um away
   eco: 4 clock leaf buffers moved
   [INFO RSZ-0038] Inserted 41 buffers in 53 nets.
       final | 0 | 46 | 0 | 0 | 0 | +0.0% | 16.329 | -11345.6 | 0.0 | 0 | u_capture/u_fifo/storage[5][39]/D
   [INFO RSZ-0032] Inserted 7 hold buffers.
   shift: worst hold slack -22.6 ps
   [INFO RSZ-0032] Inserted 34 hold buffers.

The reroute of every signal wire took 26.3 minutes and ended with 0 violations.

Sign-off
--------

::

   OPEN  electrical   10 of 19 items passed
   FAIL  slack        61 of 63 items passed
   FAIL  clocks       27 of 28 items passed   (the pending row under which nothing fails)
   SIGNOFF FAIL merganser_oeq (not signed off): 25 passed; failed: slack, clocks; open: electrical

With the clock slew row removed and a row for the setup miss, ``signoff run --only slack,electrical`` on the same database reports both checks OPEN, so the whole run stands at ``SIGNOFF OPEN``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - Setup at SS, wide and narrow
     - +7.4 ps
     - -19.2 ps (9 endpoints)
   * - Hold at FF, worst mode (shift)
     - +3.2 ps
     - +2.6 ps
   * - Data slew over 320 ps at SS
     - 70 pins, worst 436 ps
     - 18 pins, worst 434 ps
   * - Clock slew at TT (limit 60 ps)
     - 121 ps, 41 pins over
     - 46.6 ps, none over
   * - Skew at SS, core and shift
     - 79.2 and 79.2 ps
     - 58.9 and 58.9 ps
   * - Insertion at SS, core and tx
     - 392.1 and 359.8 ps
     - 391.5 and 360.0 ps
   * - Static drop, VDD and VSS
     - 2.61% and 2.40%
     - 2.61% and 2.40%
   * - Signal wire
     - 531,666 um
     - 529,239 um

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
     - -19.2
     - +192.9
     - +254.0
     - +24.6
     - +14.4
     - +7.6
   * - narrow
     - -19.2
     - +203.3
     - +321.0
     - +24.6
     - +14.4
     - +7.6
   * - shift
     - +5,836
     - +6,058
     - +6,173
     - +15.3
     - +7.6
     - +2.6

The own checks all pass on this database: skew and insertion in every mode and corner, the scan shift through all 16 chains (3,200 bits, 0 wrong), 0.62% SLVT, and the floorplan check. The hand-off views were written from it. Its picture is ``r11_final.png``.

What is still open, and why
---------------------------

The setup miss is new, and comes from the order of the repairs. The worst path starts at ``fab_out_ready`` (1,100 ps of input delay on the 2 ns ``fab`` clock) and runs through a BUFx2 that the shift-mode hold repair added (``hold22002``, 36 ps), because in shift that input has no hold margin. The hold repair runs after the functional setup repair and times only shift, so nothing saw the functional path get longer. The fix is to repair hold in shift first and run the functional setup repair after it. It was not run in this session.

The data slew misses that remain are not long signal nets. 12 of the 18 pins are FIR inputs (33 in all) on one TIEHI cell, because the flow does not spread tie fanout, so a constant net crosses the FIR. The others are the three stages of the power-on reset synchronizer (336 ps) and three ``tx_out_data`` D pins (up to 344 ps). The first needs ``repair_tie_fanout`` after placement. Not checked: why ``repair_design`` on the extracted wires left the reset and ``tx_out_data`` nets over the limit.
