r25: directed reset runs
========================

The bench's reset runs (``+test=resets``, seeds 7 to 9) place each reset at a random moment, so they could not show that every cycle of a transfer between clocks meets a reset. We added directed runs that hold each reset for exactly 20 ns, the interface specification's minimum, alone and all three together, from a random start state (rates of both streams, ``fab_out_ready`` rate, offsets, settle, channel, adapt). Each step moves the reset's assertion a quarter core cycle (226 ps) further through one transfer, until every cycle of it has been met:

.. list-table::
   :header-rows: 1

   * - Transfer
     - Cycles stepped through
   * - request
     - last word taken, request toggle, its three core synchronizer stages, the core taking it, the acknowledge toggle, its three fab stages, the response going out
   * - response
     - a response FIFO write, the write pointer's three fab stages, the word waiting to be taken
   * - pointer
     - the tx write pointer register, its three core stages, the core's pointer
   * - rate
     - the switch request into ``clk_obs_a``, the restart, the clock mux handshake, settling, the core reset release, the link release

At each step the run checks the ports against the interface specification (no request word taken and no response offered while the link crossing is down, no response word replayed or lost, the request in flight answered or dropped as stated, no core clock pulse under 450 ps), offers a register or coefficient read during the reset or at its end and checks that it is taken at the first ``clk_fab`` edge with ``fab_in_ready`` high and answered correctly, and checks every residual and status against the bench's model. The probes that tell which cycle a step met reach inside the design, so the runs are built by ``tests/resets/run.sh`` with ``+define+OEQ_RESET_PROBES`` and not in sign-off's bench. They run in ``make ci`` and in ``make signoff`` (``own-resets``) and take about 3 minutes, 2 of them to build.

The first full run passed 10 of 16. None of the six failures was in the RTL:

.. list-table::
   :header-rows: 1

   * - Runs
     - Seen
     - Cause and fix
   * - all four with ``rst_fab_n`` alone
     - residuals a few LSBs off after the channel restarted, then wrong coefficient reads
     - The first write after a fab reset carries ``CONTROL`` = 0 and stops the channel. The last word presented is in the error stage when the engine sees the write, so its update follows the new adapt bit (0). The bench's model kept the old one. The same shows without any reset when one write stops a channel and changes adapt. The model now follows the new bit, and the interface specification says so (section *Engine states*).
   * - ``request`` with ``rst_tx_n``
     - the model gave up ("too many timing alternatives"), then a residual mismatch at word 53019
     - A freeze window was copied needlessly, and a store check queued inside a freeze window closed it early, so the alternative in which the last update came from word 53015 was never built. Store items no longer close a window.
   * - ``rate`` with ``rst_tx_n``
     - 25,968 residuals never checked
     - A restart met by the tx reset starts an epoch whose ``SNAP`` was never read. The run now reads it before the re-arm, and the model reads the buffer as it stands after a tx reset (addresses 126, 127 and 0 included) and treats a word as unknown only where a write lands from 7 cycles before its core edge to 4 after.
   * - ``rate`` with ``rst_fab_n``
     - a restart's taking edge paired with the wrong rise of ``fab_in_ready``
     - A fab reset now retires the pending restart timing.

We settled five outcomes that the interface specification had left open (section *Resets* and *Transmit path*): the fab-side outputs follow ``rst_fab_n`` at the first ``clk_fab`` edge and are 0 from the second; after ``rst_obs_n`` the fab side runs on for up to five fab and five core cycles; a request whose response is not taken in full when the link resets is dropped without replaying a word; after ``rst_tx_n`` every address keeps its old word until the new write pointer reaches it and ``bp`` does not move; and a slip seen during a channel start takes effect when the settle ends. Each matches what the RTL does.

Results on commit ``82e6edf`` (``tests/resets/run.sh``):

.. list-table::
   :header-rows: 1

   * - Transfer
     - ``rst_obs_n``
     - ``rst_tx_n``
     - ``rst_fab_n``
     - all three
   * - request
     - pass, 166 steps
     - pass, 85 steps
     - pass, 92 steps
     - pass, 84 steps
   * - response
     - pass, 45
     - pass, 52
     - pass, 50
     - pass, 50
   * - pointer
     - pass, 28
     - pass, 28
     - pass, 28
     - pass, 56
   * - rate
     - pass, 201
     - pass, 193
     - pass, 193
     - pass, 204

Every run met every cycle of its transfer. A run fails if its model checked fewer residuals than a floor: 85% with ``rst_tx_n`` alone, where a step whose new write pointer lands near the read address leaves up to about 250 words unknown until the next re-arm (91.9 to 99.6% checked), and 98% otherwise (100% checked). The checks were seen to fail: with the stricter reading of the fab-side outputs (0 from the first edge) the request and response runs fail, with the old window rule the word-53019 mismatch returns, and with the floor at 99% ``pointer_tx`` fails. Sign-off's bench, coverage and mutant checks pass on the same commit.

Weaknesses: the runs cannot show that 20 ns is the minimum, because they showed nothing new with 18 ns resets and the bench passes with 15 and 10 ns ones (it fails at 5 ns, fault ``bench_reset_short`` in r24). The freeze window of a restarted epoch accepts any last update word, so the new sentence on a slip during a start is allowed but not pinned. The unknown-word window is wider than the design's reads, so 212 to 1,315 defined residuals a tx-only run go unchecked, and the floor is over a whole run. Not stepped: a two-word request cut between its words, a word offered at the first fab edge after ``rst_fab_n``, a capture running at the reset, and ``rst_obs_n`` with ``rst_tx_n`` but not ``rst_fab_n``. Each run uses one seed.
