r23: the channel start latency, and mutant survivor 1
====================================================

Mutant survivor 1 of r05 shortens the coefficient load from 4 core cycles to 3, so a channel's first residual comes one core cycle early. No test saw it because the interface specification only said that a start loads, waits ``SETTLE`` + 8 cycles and then adapts, and the bench accepted any first residual after a lower bound. We fixed the latency in the interface specification (section *Engine states*), in the reference model and in the bench.

The count starts at the taking edge c, the core edge at which the packet executor applies the configuration image to the core (its ``RUN`` cycle). The engine sees the command one cycle later. A start from idle then loads (``TAPS`` + 2 cycles) and settles (``SETTLE`` + 8), and a start while a channel is enabled, every ``REARM`` included, first drains and saves (2 + ``TAPS``). We read this from the RTL and measured it in a scratch harness that wraps the bench and probes the executor and the engine, over every start of the 11 sign-off bench runs and at ``SETTLE`` 0, 1, 6, 10, 16, 17, 27 and 255:

.. list-table::
   :header-rows: 1

   * - Start
     - First word with a residual
     - Measured, ``TAPS`` = 2
   * - from idle
     - c + ``SETTLE`` + ``TAPS`` + 10
     - ``SETTLE`` + 12 words after c, every start
   * - after a save
     - c + ``SETTLE`` + 2 ``TAPS`` + 12
     - ``SETTLE`` + 16 words after c, every start

The few starts one word later were those where the first word had no ``obs_valid``, which the specification now covers. The TAPS 4 runs pass with the same formulas.

The taking edge is not at a port, and sign-off's bench may not reach inside the design (the mutant netlist is also flat), so the bench works c out from the ports: 2 fab edges after the one that takes the request's last word, then the 6th core edge, or the 2nd core edge after a busy store ends; after ``rst_obs_n`` the 49th ``clk_obs_a`` edge; after a rate switch, from the rise of ``fab_in_ready``. The first residual must then be exactly the first observed word at or after c plus the latency. The model lost its free ``load_cycles`` and ``save_cycles`` arguments, and a switch or ``REARM`` during settle now drains and saves first, as the RTL does. The committed vectors did not change.

Results (``signoff run ... --only bench,coverage,mutants`` and ``--only mutants``, commit ``40d9949``):

.. list-table::
   :header-rows: 1

   * - Item
     - Before (r05 and later runs)
     - After
   * - survivor 1 (load in 3 cycles)
     - survives
     - caught in all 11 bench runs ("first residual at word 1505, 23 words after taking edge 1482; expected word 1506")
   * - mutants caught, drawn set
     - 29 of 30 at most
     - 29 of 30
   * - mutants caught, control set
     - 16 of 20
     - 16 of 20
   * - bench on the RTL
     - pass
     - pass, lines 98.3%, branches 97.1%
   * - model tests
     - 40 pass
     - 61 pass

The check was seen to fail: a scratch RTL copy with the 3-cycle load fails all 11 runs with 61 start-latency failures, the 49-edge restart rule fails with the edge moved to 48 or 50, and the model tests fail with a load of ``TAPS`` + 1 (21 tests) and with the old direct load while settling (1 test).

Not exact: about a fifth of the restarts after a rate switch back to wide leave two candidate taking edges two cycles apart, so an error of two cycles there may pass, and a restart whose ``fab_in_ready`` rise is hidden by a fab reset is counted as not checked in the run's note line (none in the sign-off runs). The other five survivors of r05 (8, 95, 96, 97 and 106) still survive, for the reasons given there. Gate-level simulation was not run for this change.
