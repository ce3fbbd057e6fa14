r01: offset parity moved ahead of the A2 register
==================================================

An unplaced OpenSTA run of ``oeq_fir`` alone (ideal clock at 904.2 ps, no uncertainty or OCV, 100 ps input delay) put the F1 stage 151 ps short. The worst path started at a window sample and ran through the offset-parity mux, whose output drove 56 Booth rows unbuffered (325 ps on that one net), and ``window_parity`` itself had a fanout of 192.

::

   F1 worst   -151.0 ps  window[90] -> parity mux (fanout 56, 325 ps) -> Booth row -> 5 CSA levels
   F2 worst    +81.1 ps

The parity only changes at a channel start, so we moved it into ``oeq_obs_align``, where A2 is a register-to-register stage. The window now carries the five samples that the parity selects, and F1 starts at a register again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - F1 (window ports ideal)
     - -151.0 ps
     - +235.7 ps
   * - F1 (window driven by a flop)
     - -166.4 ps
     - +213.0 ps
   * - F1 worst (from the Booth register)
     - -151.0 ps
     - +118.1 ps
   * - F2
     - +81.1 ps
     - +86.9 ps

These are unplaced figures without wire load or buffering. The change went in as ``ec5dc50``.
