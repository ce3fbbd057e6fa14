r29: release 1.1's tests on release 1.0's RTL and on the patched copy
=====================================================================

Release 1.1's testbench and reset-run changes were written from the specification (*Merganser-OEQ interface*, section *Resets*, subsection *Fabric link at a reset*) without reading the RTL change, and they live in ``eco/tb.patch`` and ``eco/tests.patch``. This record gives their results on release 1.0's RTL, which is their bad input, and on the patched copy, at the patches of commit ``dd3f792``.

What the tests add
------------------

The directed reset runs (``tests/resets/run.sh`` of the copy, ``make eco-resets``) gain 12 link runs, ``+test=reset_link`` with ``rst_obs_n`` or ``rst_fab_n``, at the wide and the narrow rate, for a two-word write, a register or coefficient read, and a four-word capture read. Each reset is exactly 20 ns and is stepped 226 ps at a time from before the request's header to after its response's last word. The bench checks that every request taken gets exactly one response with the right tag and data, that a cut response ends with ``fab_in_ready`` rising and is followed by the next request's header, that both outputs are 0 one picosecond after ``rst_fab_n`` falls, and that no word moves at a ``clk_fab`` edge while it is low. Each run has a floor on what it saw (every stage of the request and response met, a word taken at the first edge after an ``rst_obs_n`` fall, kept, cut and completed requests, and kept writes whose unused data bits hold a two-word opcode), so a run that checks nothing fails. The bench's model follows 1.1 in every run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0's RTL
     - Patched copy
   * - directed reset runs, the 16 of release 1.0
     - 4 pass (the ``rst_tx_n`` ones), 12 fail
     - 16 pass
   * - directed link runs, 12 new
     - 12 fail
     - 12 pass
   * - sign-off bench, 11 runs
     - 9 pass, ``resets`` seeds 7 and 8 fail
     - 11 pass; bench 18 of 18 items, coverage and mutants pass (``make eco-bench-check``)

On release 1.0 the runs fail for the reasons that the specification's *Release 1.0* paragraph gives, and none for a bench error:

::

    fab_in_ready is 1 ... 1 ps after rst_fab_n fell
    request word ... taken 850 ps after rst_fab_n fell
    fab_in_ready is 1 at clk_fab edge 2 after rst_obs_n fell (2927 ps)
    COEF_READ 26: fab_in_ready is 1, and the request has had no response

On the copy the ``rst_obs_n`` link runs answer 48 to 65 kept requests each and see 10 to 76 cut responses, and the ``rst_fab_n`` link runs check 940 to 1,730 ``clk_fab`` edges with the reset low.

Mutants
-------

The first mutant run on the copy left one survivor in the changed logic, ``partial`` stuck at 0 in ``partial || !two_words`` (the condition that marks a taken request as complete, so that it is kept). It makes the decoder judge a two-word request by bits 63:56 of its data word. The bench already filled those bits at random, so only 2 values in 256 showed the mutant, and no run put ``rst_obs_n`` between such a write's last word and its response. Half the writes of the link runs now carry a two-word opcode there, and the sign-off bench's reset run writes twice across an ``rst_obs_n`` with such data words. The mutant then failed in ``test=resets,seed=9`` ("REG_WRITE 17: not kept across rst_obs_n") and in both ``rst_obs_n`` write runs, and the copy's mutant score rose from 28 to 29 of 30 drawn. The five survivors left are release 1.0's (8, 95, 96, 106 and 97, now numbered 98).

Not covered
-----------

A kept request with no image loaded, a kept ``REARM``, ``RATE_SWITCH`` or ``CAPTURE_START``, a request kept across two ``rst_obs_n`` (the review's own sweep covered this), the link runs with ``rst_tx_n`` or all three resets, a reset within 25 ps of a clock edge, and a rate switch in flight at ``rst_fab_n`` (design review row T3, covered only by the review's sweep). ``rate_tx`` fails with two extra seeds (204 and 205, "model: too many timing alternatives") on 1.0's bench and RTL as well, so this is a weakness of the bench's model after ``rst_tx_n`` and not of the link.
