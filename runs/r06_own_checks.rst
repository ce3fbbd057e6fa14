r06: the project's own checks, each seen to fail
================================================

Every check that the project writes was run once on a bad input, made in a scratch folder under ``build/`` and not committed, and failed as it should. The table records the bad input and what the check printed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``flow/ci_checks.tcl``
     - an SDC naming a missing pin; an SDC without the ``tx_out`` delays; a capture buffer moved 10 um; a macro moved 10 nm; one flop's VDD pin left unconnected
     - STA-0363/0473 reported; 513 unconstrained endpoints; overlap; 139 pins off track; unconnected supply
   * - ``scripts/check_floorplan.tcl``
     - a reference buffer turned to MY; a cell in a pin channel; ``tx_in_data[5]`` moved north; ``res_valid`` on M9; a plain DFF among the scan flops; SE tied; ``MAX_ROUTING_LAYER=M8``, ``CORE_UTILIZATION=60``, ``CORE_ASPECT=1.8``
     - each failed its own item
   * - ``scripts/check_floorplan.tcl`` on a global placement
     - a database before legalization (the first CI run)
     - 956 cells inside macro keep-outs, so CI now reads the detailed placement
   * - ``scripts/clock_tree.tcl``
     - the placed database, with no tree
     - refuses: the widest register clock net drives 2,225 sinks
   * - ``scripts/vt_share.tcl``
     - a copy with a third of the LVT cells swapped to SLVT
     - 33.16%, exit 1
   * - ``tests/rate_switch``
     - the clock mux's handshake removed (``request_a = !select``)
     - "low pulse of 428 ps" at one phase, and the RTL's own assertion at the others
   * - ``tests/xprop``
     - the link-down reset of ``fab_in_ready`` removed
     - "fab_in_ready unknown at the end of the resets" and 22 more
   * - ``tests/scan``
     - one flop's SE tied to 0; the synthesized netlist (no chains); a missing final netlist
     - 160 wrong bits on chain 6; "no chains"; missing file
   * - ``tests/taps4``, the testbench
     - a wrapper corrupting one residual bit, delaying the residual stream, flipping a response bit, flipping a ``tx_out`` bit, forcing ``fab_in_ready`` high, a missing vector folder
     - BENCH FAIL in each case
   * - unit tests under ``tests/unit``
     - one changed line each (for example the slip window widened to two words, east buffers on the west pointer, a Booth digit wrong, no saturation)
     - each failed; the misses are listed below
   * - ``model/test_model.py``
     - update delay 5, zero counted negative, window index off by one
     - 5, 4 and 11 failures

Misses found this way: the LMS unit test does not see a parity register one stage early, and the alignment unit test does not see the parity taken from A0 instead of A1, because both differ only in the windows around a channel start, which nothing reads. Not re-run after later changes: the bad-input runs above were made once, when each check was written.
