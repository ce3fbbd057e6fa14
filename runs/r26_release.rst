r26: the release run of release 1.0
===================================

The release run is ``make signoff`` in a clean clone of commit ``82e6edf``, placed beside the lock folder so that sign-off's ``lock`` check compares it, with ``build/`` a new empty cache folder, followed by ``signoff run signoff/merganser_oeq.toml --release`` on the same build. ``make signoff`` rebuilds the flow at 8 threads, writes the hand-off views, runs the whole sign-off, the own checks and simulations, the comparison of the flow's timing with sign-off's and the ports timed through each Liberty view. A clean clone of the same commit passed ``make ci`` with an empty HOME beside it (10 of 10 steps, 31 minutes).

The flow ran from 13:39 to 15:45 (2 hours 6 minutes to the GDS, with the CI run beside it for the first half hour), the views took 4 minutes and the sign-off run 16 minutes, and ``make signoff`` ended at 16:36, 2 hours 57 minutes after it started. The release sign-off was started beside it and took about 20 minutes, the three release faults included.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run`` inside ``make signoff``
     - SIGNOFF PASS, 31 passed (frozen, antenna and levels not applicable), lock compared, ``faults`` 8 of 8, ``rebuilt`` 14 of 14, ``record`` 19 of 19
   * - ``signoff run --release``
     - SIGNOFF PASS, 31 passed, ``faults`` 11 of 11 (the three release faults included)
   * - own checks (``make own-checks``)
     - all pass: skew and insertion, floorplan, SLVT share, scan shift (16 chains, 3,200 bits, 0 wrong)
   * - own simulations (``make own-sims``)
     - all pass: four-state, rate switch (11 seeds, offsets in every fifth), directed resets (16 of 16)
   * - ``make correlation``
     - pass, no difference over 3 ps on the worst 20 endpoints of each mode and corner
   * - ``make model-ports``
     - ``PASS model_ports: 9 runs, 0 groups over 5 ps without a confirmed cause``

The same layout
---------------

``scripts/stage_checksums.sh`` gives the same SHA-256 for the DEF of all 18 stages as the two builds of r19, and a third build of the flow's commit (a clean clone of ``568e6a8``, run earlier the same day while other work shared the machine) gave the same again, with SIGNOFF PASS. The commits since ``e18f6b3`` change no input of a flow stage. The views differ from r19's: the view writer now takes the SDC's driving cell off, keeps its slew at the pin and reads the extraction again before writing (r22), and the rebuilt views equal the committed ones.

Sign-off slack in ps, from ``build/signoff/full/report.json``:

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
     - +16.4
     - +209.9
     - +270.1
     - +29.5
     - +18.1
     - +10.3
   * - narrow
     - +16.4
     - +209.9
     - +311.2
     - +29.5
     - +18.1
     - +10.3
   * - shift
     - +5,868.3
     - +6,060.8
     - +6,160.5
     - +26.9
     - +18.1
     - +10.3

Other figures of the same report: die 28,695.3 um2, utilization 55.57%, clock slew 57.3 ps at TT, clock skew 56.1 ps, IR drop 2.62% (18.3 mV), power 169.1 mW (macros 133.6 mW, leakage 2.3 mW). The own clock check reads core insertion 380.4 ps in wide and 379.0 ps in narrow and tx 350.4 ps at SS, and skew of 53.2 (core), 51.1 (tx), 43.6 (fab) and 57.5 ps (shift).

The faults of the release run, each planted in a copy of the project and its build:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``reset_sync_two_stages``
     - reset synchronizer unit test ("FAIL oeq_reset_sync")
   * - ``reset_sync_two_stages_crossings``
     - crossings, ``reset/rst_obs_n``
   * - ``fifo_write_pointer_two_stages``
     - crossings, ``synchroniser/u_capture*u_fifo*write_gray*``
   * - ``clock_mux_no_handshake``
     - own rate-switch run ("FAIL rate_switch")
   * - ``clock_mux_no_handshake_bench``
     - bench, ``test=narrow,seed=1`` (the rate control's assertion)
   * - ``tx_valid_unreset``
     - own four-state run ("FAIL xprop")
   * - ``slow_clock_leaf``
     - own clock check ("FAIL skew_core")
   * - ``capture_buffer_moved``
     - own floorplan check ("FAIL capture_buffers")
   * - ``slvt_third``
     - own SLVT check ("FAIL slvt_share")
   * - ``scan_chains_crossed``
     - own scan check ("FAIL scan_shift")
   * - ``bench_reset_short``
     - bench, ``test=resets,seed=8`` (a read in flight gets no response)

Not run here: the release run used one machine and 8 threads, as the repeat assumes. The views' remaining errors (r22), the macros' typical-only views and the five mutant survivors stay open as the README lists them.
