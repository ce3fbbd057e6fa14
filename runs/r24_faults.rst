r24: faults of this design
==========================

Sign-off plants each ``[[fault]]`` of ``signoff/merganser_oeq.toml`` in a copy of the project and its build, and the fault must turn a passing item into a failing one. The general faults are tried by the sign-off command itself, so these entries cover what is special to this block: its synchronizers, the rate mux, the bench's reset driver and one bad input for each of our own checks. The patches and scripts are in ``tests/faults/``, each marked as a deliberate test bug. All runs used the reference build of r19's flow (build B).

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted
     - Caught by
     - Seconds, clean and faulty
   * - ``reset_sync_two_stages``
     - every reset synchronizer with two flops
     - reset synchronizer unit test
     - 10 and 10
   * - ``reset_sync_two_stages_crossings`` (release)
     - the same, synthesized
     - crossings, ``reset/rst_obs_n`` (stage 2 of 3 feeds the domain's registers)
     - 202 in all, synthesis included
   * - ``fifo_write_pointer_two_stages`` (release)
     - the response FIFO's write pointer through two flops
     - crossings, ``synchroniser/u_capture*u_fifo*write_gray*``
     - about 240
   * - ``clock_mux_no_handshake``
     - each mux side enabled from the select alone
     - own rate-switch run (10 of 11 seeds; 9 on the rate control's both-enables assertion, one with a 428 ps low pulse against 452)
     - 58 and 61
   * - ``clock_mux_no_handshake_bench``
     - the same
     - bench, ``test=narrow,seed=1``
     - 98 and 109
   * - ``tx_valid_unreset``
     - second tx pipeline stage keeps its valid bit through reset
     - own four-state run ("tx_out_valid unknown at the end of the resets")
     - 102 and 94
   * - ``slow_clock_leaf`` (release)
     - one core leaf buffer (30 sinks) made an ``HB1xp67``
     - own clock check, core skew 143.6 ps against 53.2 (limit 80)
     - 166 and 162
   * - ``capture_buffer_moved``
     - one capture buffer 30 um south
     - own floorplan check (``capture_buffers``)
     - 45 and 43
   * - ``slvt_third``
     - every third LVT and RVT cell swapped to SLVT
     - own SLVT check, 33.76% against 0.65% (limit 28%)
     - 5 and 3
   * - ``scan_chains_crossed``
     - the SI nets of two scan flops swapped in the final netlist
     - own scan check (60 flops on no chain)
     - 59 and 10
   * - ``bench_reset_short``
     - the bench's resets held 5 ns
     - bench, ``test=resets,seed=8`` (a register read in flight gets no response)
     - 114 and 115

``signoff run --only faults`` caught all eight entries without ``release`` in 468 s. The sign-off command refuses ``--release`` together with ``--only``, so the release entries were first run from a copy of the configuration without the flag (542 s and 237 s), and the release run of 1.0 runs them in full.

The first try showed that crossings did not catch a reset synchronizer with two flops, because the reset entries gave no stage count. With ``stages = 3`` on both reset entries the clean netlist still passes and the two-stage one fails, so the entries now carry it.

Two weaknesses remain. The bench catches a 5 ns reset but not 10 or 15 ns ones (all eleven runs pass at those lengths, and at 2 ns all fail), so the 20 ns minimum of the interface specification has margin that no item measures. And the scan fault is caught by the chain trace before any shift is simulated, so no fault here reaches the shift simulation itself.
