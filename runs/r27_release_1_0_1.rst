r27: the release run of release 1.0.1
=====================================

Release 1.0 did not sign off outside the checkout that had written its views. ``make signoff`` in another clean clone rebuilt the same DEF, but ``rebuilt`` failed 11 of 14: the three SDC views differed from the committed ones in the place of the two ``set_timing_derate -cell_delay`` lines of ``fakeregfile_128x64`` among the macro derates. ``write_sdc`` lists those derates in the order of its library cell table, which is not fixed from one session to the next. Release 1.0.1 changes the views only.

Cause and fix
-------------

``flow/handoff_views.tcl`` now puts the macro derate block of each SDC view in order of cell name, after ``write_sdc`` has written it, and stops if the derates are not one block. Two ``make handoff`` runs from release 1.0's final database, in clean clones at ``/work/h14a`` and ``/var/tmp/deep/other/path/h14b`` and with environments 60 kB apart in size, wrote byte-identical views, the GDS included.

The same writer also takes up r22's open error on the Liberty clock pins. It set the slew that the SDC's driver gives at each input port as the port's transition, and OpenSTA then degraded that ramp along the port wire as if from an ideal source, so the first clock buffer saw 74.3 ps on ``clk_scan`` at SS where the driver gives 57.1 ps. The writer now records the slew at each input's loads with the driver in place, takes the driver off, and sets the transition that reproduces that slew at the loads. OpenSTA adds a fixed amount along the wire, so one correction is enough:

::

    handoff: input slew pass 1, worst load slew error 17.227 ps at clk_scan
    handoff: input slew pass 2, worst load slew error 0.000 ps at clk_scan
    handoff: clk_scan transition 29.6 23.7 29.3 23.4, load slew 57.1 51.2 55.7 49.7

The clock tree arcs of the models move earlier by the delay that the slower ramp had added:

.. list-table::
   :header-rows: 1

   * - Views
     - ``clk_obs_a``, ``clk_obs_b``
     - ``clk_fab``, ``clk_tx``
     - ``clk_scan``
   * - wide and narrow, SS / TT / FF
     - -1.7 / -1.5 / -1.0 ps
     - -0.1 ps
     - -0.1 ps
   * - shift, SS / TT / FF
     - -2.7 / -1.5 / -1.0 ps
     - -2.7 / -1.5 / -1.0 ps
     - -2.7 / -1.5 / -1.0 ps

About 2 ps of r22's clock pin difference remains in shift mode at SS. It is the wire from the pin to the first buffer, whose resistance shields part of the load from the top's driver in the block and which a Liberty pin cannot describe.

``make model-ports`` now compares every port, and no longer only each group's worst. The three kinds of single-port miss that r22 listed as untraced came from the script's predictions, not from the views:

* ``fab_in_data[8]`` setup (73 ps) and ``fab_in_data[58]`` hold (23 ps). The block session searched eight paths an endpoint, and at ``u_capture/u_decoder.request_data[8]$_SDFFE_PP0P_/D`` the path from ``fab_in_data[8]`` is the tenth, behind eight paths from ``fab_in_valid`` and one from ``fab_in_ready``. It took ``request_count[8]`` instead. Each input is now timed by its own worst path from the port.
* Output hold up to 18 ps (``res_data[41]``, ``fab_out_data[35]`` and 137 of the ``tx_out`` ports in wide mode at SS). The prediction took the port's rising arrival, where the model's hold path takes the falling arc. It is now made per edge.

With these, every port lies within 5 ps of the block or of its own prediction, in all 9 runs, on release 1.0's views and on the new ones alike (23,142 port checks). The ports that cannot be compared are listed with their reason in the output: inputs held by case analysis, the unread header bits ``fab_in_data[47:40]``, the clocks, the resets and the supply pins.

Finally, ``scripts/install_deps.sh`` installs pytest for the ``python3`` on the PATH. Where that was a pyenv or a virtual environment ahead of the distribution's interpreter, it had installed ``python3-pytest`` for ``/usr/bin/python3`` and then failed its own check. In a virtual environment without pytest and with an empty HOME, the old script exited 1 ("pytest could not be installed") and the new one installed pytest 9.2.0 into that environment.

The release run
---------------

``make signoff`` ran in a clean clone of commit ``a2206a8`` at ``/work/rel101``, beside the lock folder and with ``build/`` a new empty cache folder, from 21:17 to 00:08. ``scripts/stage_checksums.sh`` gives the same SHA-256 for the DEF of all 18 stages as r26 and r19.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run`` inside ``make signoff`` (``a2206a8``)
     - SIGNOFF PASS, 31 passed (frozen, antenna and levels not applicable), lock compared, ``rebuilt`` 14 of 14, ``faults`` 8 of 8, ``record`` 19 of 19
   * - own checks and simulations (``a2206a8``)
     - all pass: skew and insertion, floorplan, SLVT share, scan shift through 16 chains, four-state, rate switch, directed resets (16 of 16), correlation
   * - ``make model-ports`` inside ``make signoff`` (``a2206a8``)
     - FAIL, 2 groups: ``res_data`` hold in wide and narrow mode at SS, model 170.8 ps against a prediction of 176.7 ps
   * - ``make model-ports`` on the same build at ``52bfe1f``
     - ``PASS model_ports: 9 runs, 23142 port checks, 0 groups or classes of ports over 5 ps without a confirmed cause``
   * - ``signoff run --release`` on the same build at ``52bfe1f``
     - SIGNOFF PASS, 31 passed, ``faults`` 11 of 11 (the three release faults included), ``rebuilt`` 14 of 14

The failure of ``make model-ports`` inside the run is the per-edge error above. The model-ports script of ``a2206a8`` is still the one that compares group worsts with the rising-edge prediction, and the new views move ``res_data`` hold just far enough for that error to show. The clone was then brought to ``52bfe1f``, which changes no input of any flow stage or view (the script, the integration notes and the split of the sign-off configuration into ``signoff/merganser_oeq.toml`` and ``signoff/merganser_oeq_common.toml``), and the last two runs of the table used the same build.

The worst difference of any port from the block or from its own prediction, after the fix, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - wide, narrow
     - +2.0 / -1.6
     - +1.9 / -1.4
     - +1.7 / -1.4
   * - shift
     - +2.0 / -1.6
     - +2.2 / -1.9
     - +2.1 / -1.9

In shift mode at SS the worst was -4.5 ps with release 1.0's views and the new script, on ``tx_out_data[250]``, which is the clock pin error that the new transitions remove.

Sign-off slack and the other figures equal r26's to the last digit of the report: setup +16.4 ps at SS in wide and narrow mode and +5,868.3 ps in shift, hold +10.3 ps at FF in every mode, die 28,695.3 um2, utilization 55.57%, clock slew 57.3 ps at TT, IR drop 2.62%, power 169.1 mW. The own clock check reads core insertion 379.0 ps (narrow) and tx 350.4 ps at SS, and skew of 53.2 (core), 51.1 (tx), 43.6 (fab) and 57.5 ps (shift).

``make ci`` passed on a clean clone of commit ``dd3f792`` with an empty HOME, all 12 steps (the two new ones run release 1.1's patched copy) in 42 minutes while the release run and an ECO run shared the machine. Not run here: the release run used one machine and 8 threads, as the repeat assumes.
