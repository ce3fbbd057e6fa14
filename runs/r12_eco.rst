r12: tie fanout and a last sizing in the ECO
============================================

This run restarted from the r10 routed database again, with two more additions to the ECO, in the flow of commit ``ce3920c``. Every tie cell now drives one load (``repair_tie_fanout``), and the reroute session repairs setup once more by sizing, after the hold repair in shift.

::

   [INFO RSZ-0042] Inserted 551 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 3309 tie TIELOx1_ASAP7_75t_L instances.
   shift: worst hold slack -23.1 ps
   [INFO RSZ-0032] Inserted 34 hold buffers.
   reroute: setup slack 22.2 ps before the last sizing
   [INFO RSZ-0098] No setup violations found

The last sizing found nothing to do, because it read parasitics extracted before the reroute, and the nets of the new hold buffers had no wires yet. The setup miss of r11 therefore stayed. The reroute took 25.5 minutes and ended with 0 violations.

Sign-off
--------

::

   OPEN  electrical   16 of 19 items passed
   OPEN  slack        61 of 63 items passed
   SIGNOFF OPEN merganser_oeq (not signed off): 26 passed; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - Setup at SS, wide and narrow
     - -19.2 ps (9 endpoints)
     - -17.4 ps (2 endpoints, TNS -22.5 ps)
   * - Hold at FF, wide and narrow; shift
     - +7.6 ps; +2.6 ps
     - +6.7 ps; +3.4 ps
   * - Data slew over 320 ps at SS
     - 18 pins, worst 434 ps
     - 3 pins, worst 336 ps (``tx_out_data`` D pins); none at TT or FF
   * - Clock slew at TT (limit 60 ps)
     - 46.6 ps
     - 47.0 ps
   * - Skew at SS, core and shift
     - 58.9 and 58.9 ps
     - 59.1 and 59.0 ps
   * - Insertion at SS, core and tx
     - 391.5 and 360.0 ps
     - 391.5 and 361.2 ps
   * - Static drop, VDD and VSS
     - 2.61% and 2.40%
     - 2.61% and 2.40%
   * - Placed cells and utilization
     - 61,332, 55.4%
     - 61,872, 55.5%

Worst setup slack at SS is -17.4 ps in wide and narrow and +5,838 ps in shift; at TT and FF every mode has more than 190 ps. Hold is at least +25.0 ps at SS, +8.1 ps at TT and +3.4 ps at FF in every mode. The own checks all pass on this database (skew, insertion, scan shift, 0.62% SLVT, floorplan). The sign-off ran with ``--record``, so ``runs/signoff.csv`` now holds this run's figures. The hand-off views and the layout picture were written from r11, not from this database.

What is still open
------------------

The setup miss needs the sizing after the shift hold repair to run on parasitics that include the new buffers' nets (a global-route estimate for them, or an extraction after the reroute followed by one more ECO round), or the hold repair in shift to run before the functional one. The three slew misses are long tx bus nets from the first tx stage to ``tx_out_data`` near the east edge, which ``repair_design`` on the extracted wires left just over the limit. Neither was tried in this session.
