r22: the block's ports timed through its Liberty models
=======================================================

The hand-off gives one Liberty model per mode and corner, written by ``write_timing_model`` from the routed database. Before these views are released, each one is timed alone in a small top against the block's own port budgets, and the worst setup and hold slack of each port group is compared with the routed block's own timing in the same mode and corner. ``make model-ports`` runs ``scripts/model_ports.py`` for all nine views. The figures below come from the reference build of commit ``e18f6b3``'s flow, the build whose sign-off is under ``build/signoff/b`` and whose views are committed (r19). The block's figures are sign-off's own, reproduced in a session of the script set up exactly as sign-off sets up its own.

How a top must time the models
------------------------------

We traced the convention on a small case of our own (four clock buffers of about 18 ps ahead of three flops, a fourth flop two buffers later, one input and one output with budgets, ASAP7 SS libraries), written by ``write_timing_model`` as ``flow/handoff_views.tcl`` writes the block's, and timed at a top with ideal and with propagated clocks. The model's setup and hold values already hold the clock insertion of the capturing register, and the clock-to-output arcs hold the launch insertion. The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin are the earliest and latest register insertion. OpenSTA uses them only when the clock at the top is ideal, and then takes them off the capture clock (``macro clock tree delay``), so the insertion is counted twice. This was r21's 17 to 1,011 ps. With a propagated clock at the top, the tree path arcs are not used. Timed without derates, the case then matched its own block to 0.01 ps on input setup, input hold and output setup, and output hold was 6.9 ps optimistic (see below).

The budgets count from the clock arrival at a reference register, and OpenSTA takes that arrival late for a ``-max`` delay and early for a ``-min`` delay. Sign-off records only the mean of the two, and in wide mode at SS the late and early arrival at the ``core`` reference differ by 50 ps (398.8 and 348.9 ps). The top therefore gives each input the budget plus the reference register's late (``-max``) or early (``-min``) arrival, and each output the budget minus it. It propagates every clock, applies the block's derates and its driving cell (``BUFx4_ASAP7_75t_L``) on every input and clock port and 4 fF on every output, and replaces the generated ``core`` clock by its master, which the model's arcs start from. r21's probe had added the mean arrival on both sides and on outputs too, with ideal clocks.

The driving cell
----------------

``flow/handoff_views.tcl`` sets ``set_drive 0 [all_inputs]`` after the constraints, so that the model starts at ideally driven pins. This does not remove the driving cell that the SDC sets: in the small case the clock port kept its 0.89 ps and its slew, and ``write_timing_model`` kept the cell in every arc. In the block the driver on ``clk_obs_a`` (8.2 fF) adds 16.5 ps and a 35 ps slew. The views of the reference build hold it, and a top that drives the clock pin (as every top does) counts it twice, so the committed views are pessimistic on output setup by 7 to 31 ps, and on output hold 6 to 26 ps more optimistic than the block predicts.

The fix takes the driving cell off every input with ``sta::set_drive_cell_cmd`` and a null cell, after the SDC view is written (``write_sdc`` crashes on a port left so). With the fix, the ``clk_obs_a`` tree paths of the wide SS model fall from 82.1 / 407.7 ps (early, late) to 64.3 / 389.0 ps, and ``clk_fab`` from 298.7 / 350.4 ps to 293.7 / 344.7 ps. Every arc that starts at a clock pin moves by the same amount. The written SDC views are unchanged. The fixed views were written into ``build/model_ports/views`` with ``HANDOFF_DIR`` set there and ``FLOW_DIR=build/flow``. ``views/`` still holds the old ones, and the committed views must be written again before release.

Worst output setup difference against the block (ps), for the views of the reference build, the views with the driving cell taken off (``build/model_ports/views``) and the corrected views of the next section (``build/model_ports/views2``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Reference build, SS / TT / FF
     - Driving cell off, SS / TT / FF
     - Corrected, SS / TT / FF
   * - wide
     - -25.2 / -16.4 / -12.1
     - -7.2 / -4.9 / -4.1
     - -1.5 / -1.6 / -1.3
   * - narrow
     - -24.1 / -15.8 / -11.6
     - -7.2 / -4.9 / -4.3
     - -1.7 / -1.6 / -1.4
   * - shift
     - -30.8 / -20.3 / -15.0
     - -7.7 / -6.7 / -6.0
     - -4.5 / -3.6 / -2.9

The output load and the clock pin slew
--------------------------------------

With the driver fix, output setup was still 3.0 to 7.7 ps pessimistic. Two errors of opposite sign in how the models were written made it. We measured them on ``res_data[35]`` in wide mode at SS, timed without derates, where the top gave 773.3 ps (12.8 ps of driver and 760.5 ps of the model's arc) against 768.0 ps in the block.

``read_sdc`` times the block once (``at_mean_arrival``), and the extracted wire of every output is then reduced with the SDC's 4 fF on the port. ``write_timing_model`` sets the port loads aside but keeps those reductions, so the arrival that each clock-to-output table starts from already holds the 4 fF, and the table adds the load once more from the output driver's own table. The model's pin capacitance (1.5684 fF, the wire alone) is right. The block shows the same stale reduction: a ``set_load`` on ``res_data[35]`` after the constraints leaves the pin at 5.5684 fF until the SPEF is read again. The double load is worth +11.6 ps on this port.

The view writer also took the inputs' driving cell off without keeping its slew, so the model was written with a 0 ps slew at ``clk_obs_a``. The tables have no slew axis, so the top's 32 ps at the pin changes nothing in the model. In the block the 35 ps slew makes ``clkbuf_0_clk_obs_a`` take 25.4 ps instead of 19.8 ps, and the arc missed 7.7 ps of clock insertion. The remaining +1.4 ps is the top's lumped driver and output load against the block's extracted wires.

The block's arrival from its clock pin, against the model's arc (ps):

.. list-table::
   :header-rows: 1

   * - Load at the port (total at the model pin)
     - Block
     - Model before
     - Model after
   * - 0 fF (1.5684 fF)
     - 739.9
     - 749.3
     - 745.5
   * - 4 fF (5.5684 fF)
     - 751.5
     - 760.5
     - 756.6
   * - 4.1916 fF (5.76 fF, an index point)
     - 752.0
     - 761.0
     - 757.1
   * - 9.9516 fF (11.52 fF, an index point)
     - 767.4
     - 775.8
     - 772.0

The model's arc holds the wire from the pin to the first clock buffer (about 4 ps), which the block counts into its 16.5 ps at the port, so the last column lies 4.6 to 5.6 ps above the block. With the top's 12.8 ps driver added, the corrected model is 0.9 to 1.9 ps pessimistic at these loads, against 4.7 to 5.7 ps before. An intermediate view written without the clock pin slew gave 737.7 ps at 0 fF, the block's arrival from an ideal pin without the load. The other hypotheses were measured as well. The gap is the same at index points as between them, so table interpolation adds at most 0.5 ps. The model's clock pin capacitance is the block's port net load (8.1568 fF), and the top's BUFx4 gives 32.1 ps and 12.8 ps there against 34.6 ps and 12.6 ps (driver part) in the block. The derates and CRPR of the reference arrival do not contribute: the top's required time at ``res_data[35]`` is 915.82 ps, the block's 915.82 ps (its 13.6 ps CRPR credit on the early reference arrival is what the late arrival of the top holds).

``flow/handoff_views.tcl`` now records the slew that the SDC's driving cell gives at each input, takes the cell off and sets that slew with ``set_input_transition`` (a ``set_drive 0`` would reset it to 0 ps), and reads the SPEF again before the model is written, so that the wires are reduced without the loads. With these views (``build/model_ports/views2``) the top gives 769.4 ps against the block's 768.0 ps, and the ``clk_obs_a`` tree paths of the wide SS model (rise, early and late) move from 64.3 and 389.0 ps to 71.9 and 396.8 ps. The pin capacitances and the SDC views are unchanged.

What the models leave out
-------------------------

Three differences are in the models by construction, and the script confirms each against a figure that it measures in the block, port by port.

``write_timing_model`` sets the SDC's derates aside while it writes the arcs, so a setup or hold value holds the nominal insertion and internal path. The top's derates cannot reach inside a check arc, so every input is optimistic by about 5% of the capture insertion plus the internal path (5 to 55 ps here). The script times the block again with its derates at 1.0 and predicts the model's slack from that, counted from sign-off's reference arrival. The top's derates do reach its own drivers (the clock driver is 1.05 late for hold, the data driver 0.95 early), which the nominal block does not derate, so the top is timed a second time without derates and the difference at each port is added to the prediction.

The model times each input from an unclocked arrival at its pin, so a check arc shares no clock path with the reference register that the budget counts from, and gets no CRPR credit. The block's nominal input paths get up to 3.05 ps of it in wide and narrow mode (``obs_data[3]``) and none in shift mode. The script reads the credit from the nominal path report of each input and takes it off the prediction. A path report whose slack is not the path's own slack in ps gives no credit, and the group then fails for want of a prediction.

The model has one clock-to-output arc, from the late path, and the top derates it by 0.95 for hold. Output hold is therefore optimistic by the spread between the block's late and early paths (11 to 25 ps). The script predicts it from the block's nominal late arrival and sign-off's hold requirement.

None of the three can be fixed in how the views are written. An integrator must not take the models' input setup and hold, or output hold, as sign-off figures, and must time hold across the boundary flat, with the netlist and SPEF of the hand-off.

Input hold at SS
----------------

With the clock pin slew fixed, input hold at SS came out 5.1 to 6.0 ps below the prediction in the ``obs_*`` groups of all three modes and in ``tx_in_*`` and ``scan_*`` in shift mode. We took the worst port, ``obs_data[3]`` (falling data into ``u_obs_align.obs_input[3]``), apart arc by arc in wide and in shift mode at SS. The block's nominal path came from a session set up as sign-off's with its derates at 1.0, the top's from the model session, and the model's own clock and data paths from a block session set up as ``flow/handoff_views.tcl`` sets up the view writer (driving cells off, the recorded pin slews, parasitics read again, derates at 1.0). The capture insertion and data path of that session, with the register's 7.97 ps hold time, give the model's hold value in shift mode (261.46 ps) to 0.01 ps. In wide mode, OpenROAD crashed (signal 11) when that session deleted the generated ``core`` clock as the writer does, so it kept the clock. Its tree then agrees with the block from the rate mux (``u_rate_ctrl.u_core_mux.u_or``) on to 0.01 ps, and the model's part from the pin to the rate mux (96.05 ps) is derived from its hold value (276.79 ps) and not read arc by arc.

Parts of the model's hold slack at ``obs_data[3]`` against the block's nominal path (ps):

.. list-table::
   :header-rows: 1

   * - Part
     - Wide SS
     - Shift SS
   * - Model slack
     - 81.61
     - 51.26
   * - Prediction before (nominal block, counted from sign-off's reference arrival)
     - 87.02
     - 56.40
   * - CRPR credit of the block's nominal path
     - -3.05
     - 0.00
   * - The top's derates on its clock and data drivers
     - -0.69
     - -0.96
   * - Clock pin to the capture tree, top driver and model against the block
     - -1.90
     - -4.41
   * - Data pin to the register (top driver 1.00 against 0.84, model 0.06 slower)
     - +0.23
     - +0.23
   * - Sum
     - -5.41
     - -5.14

The first two parts are now in the prediction. The clock pin part is the views' and stays open (next section). With the new prediction, ``obs_data[3]`` is 1.7 ps below it in wide mode and 4.2 ps below it in shift mode. Before the clock pin slew was fixed, the model's insertion on ``clk_obs_a`` was 7.7 ps short, which more than made up for these parts, so these groups had passed.

The scan clock in shift mode
----------------------------

In shift mode the model's clock insertion is 4.4 ps longer than the block's. We followed ``clk_scan`` to the capture register of ``obs_data[3]`` in the same three sessions (late paths, nominal, ps):

.. list-table::
   :header-rows: 1

   * - Arc
     - Block
     - Top and model
   * - ``clk_scan`` driver, ``BUFx4_ASAP7_75t_L``
     - 25.16 (extracted net)
     - 18.24 (12.00 fF lumped)
   * - Wire to ``clkbuf_0_clk_scan/A``
     - in the driver's figure
     - 8.68
   * - Slew at ``clkbuf_0_clk_scan/A``
     - 57.1
     - 74.3
   * - ``clkbuf_0_clk_scan``
     - 29.67
     - 31.99
   * - ``clkbuf_1_0__f_clk_scan``
     - 21.26
     - 21.60
   * - Wire between the two buffers
     - 0.65
     - 0.66
   * - ``clkbuf_1_0__f_clk_scan/Y`` to the register (test mux and tree)
     - 288.34
     - 288.35
   * - Capture insertion
     - 365.09
     - 369.50

From ``clkbuf_1_0__f_clk_scan`` on, the two agree to 0.01 ps, so the whole difference is at the clock pin. Two parts make it. The view writer sets the slew of the SDC's driver at the port (46.8 ps) as the pin's input transition, and OpenSTA then degrades that ramp along the port wire as if from an ideal source, to 74.3 ps at the first buffer, where the driving cell gives 57.1 ps. That costs 2.7 ps in the first two buffers. The rest, 1.8 ps, is the wire itself: the top's driver sees the model's pin capacitance lumped and the model adds the wire's Elmore delay, where in the block the wire's resistance shields part of the load from the driver. ``clk_scan`` has the longest port wire of the clock inputs, and on ``clk_obs_a`` the two parts come to 1.9 ps. The launch side shows the same: ``scan_out[0]`` arrives at 646.1 ps through the model against 642.2 ps in the block.

This makes output setup in shift mode 2.1 to 4.5 ps pessimistic and input hold up to 4.2 ps pessimistic, and input setup optimistic by the same amount on top of its known OCV figure. The fix belongs in ``flow/handoff_views.tcl``, which is frozen for this release, and stays open. The writer should record the slew at each clock input's loads rather than at the port, and set the pin's transition so that OpenSTA reproduces that slew at the loads. The wire delay with a lumped driver cannot be expressed in a Liberty pin, and would remain at about 1.8 ps on ``clk_scan``. Neither change has been tried.

The block session's path list
-----------------------------

Sign-off lists the worst path of every endpoint in every path group. The block session took the first of its eight paths an endpoint as sign-off's path, over all path groups at once, so where an endpoint has paths in more than one group, the first group's path hid the other. At ``fab_out_ready``, whose worst setup path ends at ``u_capture/u_fifo/out_data[48]`` with 16.4 ps in wide mode at SS, this failed all six functional runs. The session now makes the same call as sign-off (one path an endpoint in each group) for the list that it checks against sign-off, and searches eight paths an endpoint only for each port's worst path.


Results with the corrected views
--------------------------------

The model and the block are in ps of slack, from ``make model-ports MODEL_VIEWS=build/model_ports/views2 MODEL_PORTS_DIR=build/model_ports/make3``. A group's figure is the worst over its ports, and the block session times every port of a group. The predicted hold is the model's slack that the known causes give from the block session (OCV and CRPR for inputs, the late path for outputs). It is left out where the model is within 5 ps of the block. Input setup matches its prediction within 4.5 ps in every group, the worst being shift mode at SS.

Wide mode at SS
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Model setup
     - Block setup
     - Difference
     - Model hold
     - Block hold
     - Difference
     - Predicted hold
     - Cause (setup, hold)
   * - obs_data, obs_valid
     - 269.6
     - 254.8
     - +14.8
     - 81.6
     - 73.8
     - +7.8
     - 83.3
     - OCV+CRPR, OCV+CRPR
   * - tx_in_data, tx_in_valid
     - 141.0
     - 111.6
     - +29.4
     - 83.5
     - 60.3
     - +23.2
     - 83.3
     - OCV+CRPR, OCV+CRPR
   * - fab_in_*, fab_out_ready
     - 67.0
     - 16.4
     - +50.6
     - 98.2
     - 74.6
     - +23.6
     - 96.6
     - OCV+CRPR, OCV+CRPR
   * - tx_out_data, tx_out_valid
     - 177.5
     - 177.5
     - +0.1
     - 111.3
     - 92.4
     - +18.8
     - 113.6
     - within 5 ps, late path
   * - res_data, res_valid
     - 107.9
     - 109.4
     - -1.5
     - 172.4
     - 151.9
     - +20.5
     - 176.7
     - within 5 ps, late path
   * - fab_out_*, fab_in_ready
     - 514.6
     - 513.6
     - +1.0
     - 103.3
     - 87.8
     - +15.4
     - 108.2
     - within 5 ps, late path
   * - scan_out
     - 249.2
     - 250.4
     - -1.2
     - 107.7
     - 91.5
     - +16.2
     - 106.3
     - within 5 ps, late path

Wide mode at TT
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Model setup
     - Block setup
     - Difference
     - Model hold
     - Block hold
     - Difference
     - Predicted hold
     - Cause (setup, hold)
   * - obs_data, obs_valid
     - 338.5
     - 327.4
     - +11.2
     - 63.0
     - 57.3
     - +5.7
     - 64.7
     - OCV+CRPR, OCV+CRPR
   * - tx_in_data, tx_in_valid
     - 237.5
     - 216.0
     - +21.5
     - 53.8
     - 36.4
     - +17.3
     - 53.6
     - OCV+CRPR, OCV+CRPR
   * - fab_in_*, fab_out_ready
     - 247.4
     - 209.9
     - +37.5
     - 65.6
     - 47.5
     - +18.1
     - 65.4
     - OCV+CRPR, OCV+CRPR
   * - tx_out_data, tx_out_valid
     - 256.5
     - 256.4
     - +0.1
     - 74.9
     - 61.8
     - +13.1
     - 75.8
     - within 5 ps, late path
   * - res_data, res_valid
     - 219.6
     - 221.2
     - -1.6
     - 119.7
     - 105.5
     - +14.2
     - 118.8
     - within 5 ps, late path
   * - fab_out_*, fab_in_ready
     - 601.5
     - 600.5
     - +1.0
     - 64.8
     - 54.5
     - +10.2
     - 65.9
     - within 5 ps, late path
   * - scan_out
     - 342.2
     - 343.5
     - -1.3
     - 72.7
     - 61.4
     - +11.3
     - 72.3
     - within 5 ps, late path

Wide mode at FF
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Model setup
     - Block setup
     - Difference
     - Model hold
     - Block hold
     - Difference
     - Predicted hold
     - Cause (setup, hold)
   * - obs_data, obs_valid
     - 373.7
     - 364.9
     - +8.8
     - 50.0
     - 45.5
     - +4.5
     -
     - OCV+CRPR, within 5 ps
   * - tx_in_data, tx_in_valid
     - 287.0
     - 270.1
     - +16.9
     - 37.1
     - 23.1
     - +14.0
     - 37.1
     - OCV+CRPR, OCV+CRPR
   * - fab_in_*, fab_out_ready
     - 342.1
     - 311.2
     - +30.9
     - 42.0
     - 27.7
     - +14.2
     - 41.8
     - OCV+CRPR, OCV+CRPR
   * - tx_out_data, tx_out_valid
     - 298.3
     - 298.2
     - +0.1
     - 53.9
     - 43.7
     - +10.2
     - 54.2
     - within 5 ps, late path
   * - res_data, res_valid
     - 279.2
     - 280.5
     - -1.3
     - 86.9
     - 76.5
     - +10.4
     - 86.6
     - within 5 ps, late path
   * - fab_out_*, fab_in_ready
     - 651.3
     - 650.4
     - +0.9
     - 41.5
     - 34.3
     - +7.3
     - 42.5
     - within 5 ps, late path
   * - scan_out
     - 395.5
     - 396.5
     - -1.0
     - 51.8
     - 43.4
     - +8.5
     - 51.7
     - within 5 ps, late path

Narrow mode at SS
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Model setup
     - Block setup
     - Difference
     - Model hold
     - Block hold
     - Difference
     - Predicted hold
     - Cause (setup, hold)
   * - obs_data, obs_valid
     - 503.0
     - 488.4
     - +14.5
     - 81.1
     - 73.8
     - +7.3
     - 82.9
     - OCV+CRPR, OCV+CRPR
   * - tx_in_data, tx_in_valid
     - 349.6
     - 320.2
     - +29.4
     - 83.5
     - 60.3
     - +23.2
     - 83.3
     - OCV+CRPR, OCV+CRPR
   * - fab_in_*, fab_out_ready
     - 67.0
     - 16.4
     - +50.6
     - 98.2
     - 74.6
     - +23.6
     - 96.6
     - OCV+CRPR, OCV+CRPR
   * - tx_out_data, tx_out_valid
     - 386.1
     - 386.0
     - +0.1
     - 111.3
     - 92.4
     - +18.8
     - 113.6
     - within 5 ps, late path
   * - res_data, res_valid
     - 366.3
     - 368.0
     - -1.7
     - 173.0
     - 151.9
     - +21.2
     - 177.2
     - within 5 ps, late path
   * - fab_out_*, fab_in_ready
     - 514.6
     - 513.6
     - +1.0
     - 103.3
     - 87.8
     - +15.4
     - 108.2
     - within 5 ps, late path
   * - scan_out
     - 687.7
     - 689.0
     - -1.4
     - 108.3
     - 91.5
     - +16.8
     - 106.8
     - within 5 ps, late path

Narrow mode at TT
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Model setup
     - Block setup
     - Difference
     - Model hold
     - Block hold
     - Difference
     - Predicted hold
     - Cause (setup, hold)
   * - obs_data, obs_valid
     - 571.8
     - 561.0
     - +10.9
     - 62.7
     - 57.3
     - +5.4
     - 64.4
     - OCV+CRPR, OCV+CRPR
   * - tx_in_data, tx_in_valid
     - 446.1
     - 424.6
     - +21.5
     - 53.8
     - 36.4
     - +17.3
     - 53.6
     - OCV+CRPR, OCV+CRPR
   * - fab_in_*, fab_out_ready
     - 247.4
     - 209.9
     - +37.5
     - 65.6
     - 47.5
     - +18.1
     - 65.4
     - OCV+CRPR, OCV+CRPR
   * - tx_out_data, tx_out_valid
     - 465.1
     - 465.0
     - +0.1
     - 74.9
     - 61.8
     - +13.1
     - 75.8
     - within 5 ps, late path
   * - res_data, res_valid
     - 478.2
     - 479.8
     - -1.6
     - 120.1
     - 105.5
     - +14.6
     - 119.2
     - within 5 ps, late path
   * - fab_out_*, fab_in_ready
     - 601.5
     - 600.5
     - +1.0
     - 64.8
     - 54.5
     - +10.2
     - 65.9
     - within 5 ps, late path
   * - scan_out
     - 780.8
     - 782.1
     - -1.3
     - 73.1
     - 61.4
     - +11.7
     - 72.7
     - within 5 ps, late path

Narrow mode at FF
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Model setup
     - Block setup
     - Difference
     - Model hold
     - Block hold
     - Difference
     - Predicted hold
     - Cause (setup, hold)
   * - obs_data, obs_valid
     - 607.1
     - 598.5
     - +8.6
     - 49.7
     - 45.5
     - +4.2
     -
     - OCV+CRPR, within 5 ps
   * - tx_in_data, tx_in_valid
     - 495.6
     - 478.7
     - +16.9
     - 37.1
     - 23.1
     - +14.0
     - 37.1
     - OCV+CRPR, OCV+CRPR
   * - fab_in_*, fab_out_ready
     - 342.1
     - 311.2
     - +30.9
     - 42.0
     - 27.7
     - +14.2
     - 41.8
     - OCV+CRPR, OCV+CRPR
   * - tx_out_data, tx_out_valid
     - 506.9
     - 506.8
     - +0.1
     - 53.9
     - 43.7
     - +10.2
     - 54.2
     - within 5 ps, late path
   * - res_data, res_valid
     - 537.8
     - 539.1
     - -1.4
     - 87.3
     - 76.5
     - +10.8
     - 87.0
     - within 5 ps, late path
   * - fab_out_*, fab_in_ready
     - 651.3
     - 650.4
     - +0.9
     - 41.5
     - 34.3
     - +7.3
     - 42.5
     - within 5 ps, late path
   * - scan_out
     - 834.1
     - 835.1
     - -1.1
     - 52.2
     - 43.4
     - +8.8
     - 52.0
     - within 5 ps, late path

Shift mode at SS
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Model setup
     - Block setup
     - Difference
     - Model hold
     - Block hold
     - Difference
     - Predicted hold
     - Cause (setup, hold)
   * - obs_data, obs_valid
     - 6499.4
     - 6470.0
     - +29.4
     - 51.3
     - 33.2
     - +18.0
     - 55.4
     - OCV+CRPR, OCV+CRPR
   * - tx_in_data, tx_in_valid
     - 6420.4
     - 6386.7
     - +33.7
     - 72.0
     - 52.7
     - +19.2
     - 76.1
     - OCV+CRPR, OCV+CRPR
   * - fab_in_*, fab_out_ready
     - 5924.1
     - 5868.3
     - +55.8
     - 91.2
     - 70.7
     - +20.5
     - 94.0
     - OCV+CRPR, OCV+CRPR
   * - scan_in, scan_en
     - 6032.2
     - 5993.1
     - +39.1
     - 105.3
     - 81.2
     - +24.1
     - 109.3
     - OCV+CRPR, OCV+CRPR
   * - tx_out_data, tx_out_valid
     - 6441.0
     - 6445.5
     - -4.5
     - 120.6
     - 97.1
     - +23.5
     - 118.7
     - within 5 ps, late path
   * - res_data, res_valid
     - 6289.9
     - 6294.0
     - -4.2
     - 173.0
     - 151.2
     - +21.8
     - 174.9
     - within 5 ps, late path
   * - fab_out_*, fab_in_ready
     - 6373.4
     - 6376.9
     - -3.5
     - 107.1
     - 86.9
     - +20.1
     - 107.9
     - within 5 ps, late path
   * - scan_out
     - 6371.2
     - 6375.1
     - -3.9
     - 108.3
     - 90.8
     - +17.5
     - 104.5
     - within 5 ps, late path

Shift mode at TT
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Model setup
     - Block setup
     - Difference
     - Model hold
     - Block hold
     - Difference
     - Predicted hold
     - Cause (setup, hold)
   * - obs_data, obs_valid
     - 6567.6
     - 6545.7
     - +21.9
     - 34.4
     - 21.1
     - +13.3
     - 37.8
     - OCV+CRPR, OCV+CRPR
   * - tx_in_data, tx_in_valid
     - 6520.4
     - 6495.5
     - +25.0
     - 41.2
     - 27.1
     - +14.1
     - 44.6
     - OCV+CRPR, OCV+CRPR
   * - fab_in_*, fab_out_ready
     - 6102.6
     - 6060.8
     - +41.8
     - 63.1
     - 47.3
     - +15.7
     - 66.3
     - OCV+CRPR, OCV+CRPR
   * - scan_in, scan_en
     - 6202.5
     - 6173.5
     - +29.0
     - 65.0
     - 46.6
     - +18.3
     - 68.1
     - OCV+CRPR, OCV+CRPR
   * - tx_out_data, tx_out_valid
     - 6517.3
     - 6520.8
     - -3.6
     - 86.0
     - 69.0
     - +17.0
     - 83.5
     - within 5 ps, late path
   * - res_data, res_valid
     - 6402.2
     - 6405.5
     - -3.3
     - 118.4
     - 103.2
     - +15.2
     - 115.9
     - within 5 ps, late path
   * - fab_out_*, fab_in_ready
     - 6463.2
     - 6465.8
     - -2.6
     - 65.0
     - 50.9
     - +14.1
     - 62.8
     - within 5 ps, late path
   * - scan_out
     - 6464.8
     - 6467.8
     - -3.0
     - 71.4
     - 59.2
     - +12.2
     - 69.5
     - within 5 ps, late path

Shift mode at FF
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Model setup
     - Block setup
     - Difference
     - Model hold
     - Block hold
     - Difference
     - Predicted hold
     - Cause (setup, hold)
   * - obs_data, obs_valid
     - 6601.7
     - 6584.3
     - +17.4
     - 21.4
     - 10.8
     - +10.6
     - 24.2
     - OCV+CRPR, OCV+CRPR
   * - tx_in_data, tx_in_valid
     - 6571.5
     - 6551.7
     - +19.9
     - 24.2
     - 12.8
     - +11.4
     - 27.0
     - OCV+CRPR, OCV+CRPR
   * - fab_in_*, fab_out_ready
     - 6195.1
     - 6160.5
     - +34.6
     - 42.8
     - 30.4
     - +12.4
     - 45.5
     - OCV+CRPR, OCV+CRPR
   * - scan_in, scan_en
     - 6301.2
     - 6278.0
     - +23.1
     - 40.0
     - 24.8
     - +15.2
     - 42.6
     - OCV+CRPR, OCV+CRPR
   * - tx_out_data, tx_out_valid
     - 6558.0
     - 6560.8
     - -2.9
     - 65.7
     - 52.2
     - +13.4
     - 63.3
     - within 5 ps, late path
   * - res_data, res_valid
     - 6462.7
     - 6465.3
     - -2.6
     - 85.6
     - 74.3
     - +11.3
     - 84.2
     - within 5 ps, late path
   * - fab_out_*, fab_in_ready
     - 6515.7
     - 6517.8
     - -2.1
     - 38.9
     - 28.4
     - +10.5
     - 37.1
     - within 5 ps, late path
   * - scan_out
     - 6519.0
     - 6521.3
     - -2.3
     - 50.5
     - 41.2
     - +9.3
     - 49.2
     - within 5 ps, late path


What failed or went unchecked
-----------------------------

``make model-ports`` passes on the corrected views in all nine runs, with no group over 5 ps without a confirmed cause. It failed the same views with 11 groups before the changes of this record (``build/model_ports/make2``), on the views with only the driving cell taken off with 43, and on the views of the reference build with 121. The block session now takes about two minutes a run, the top a few seconds.

What stays open:

* The clock pin of the models is timed late, by 4.4 ps on ``clk_scan`` and 1.9 ps on ``clk_obs_a`` at SS (the section on the scan clock). It is within the tolerance, so the check passes, but it is what is left between the model and its prediction in shift mode at SS: input hold 2.8 to 4.1 ps below it, input setup up to 4.5 ps above it (optimistic), output setup 2.1 to 4.5 ps pessimistic. The fix is in ``flow/handoff_views.tcl``, frozen for this release, and was not tried. The same effect was not measured on ``clk_tx`` and ``clk_fab``.
* The check compares each group's worst port, so a port that is not the worst of its group is not seen. Against its own prediction, every port is within +4.5 ps on the optimistic side, but on the pessimistic side single ports miss by far more: ``fab_in_data[8]`` and ``fab_in_data[5]`` setup by 68 to 73 ps at SS (30 ps at FF), ``fab_in_data[58]`` hold by 23 to 27 ps, and output hold by up to 18 ps (``res_data[41]``, ``fab_out_data[35]``; 137 of the 513 ``tx_out_*`` ports by more than 5 ps in wide mode at SS). These were found with a throwaway comparison of the make3 sessions and not traced. The output hold figures point at the late path prediction, which takes the block's worst nominal arrival at the port and not the model's arc at that port's load.
* Output hold of ``fab_out_*`` and ``fab_in_ready`` is 4.9 ps below the late path prediction in wide and narrow mode at SS (103.3 against 108.2 ps), close to the tolerance. It was so before this record and was not traced.
* ``scan_in`` and ``scan_en`` are timed only in shift mode, where case analysis holds them in the others.

The check was seen to fail on bad inputs after these changes, each run with ``--reuse-block`` on the wide SS block session in ``build/model_ports/bad3``:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - Hold values of all 49 ``obs_*`` pins 10 ps smaller (model optimistic)
     - ``FAIL obs_data, obs_valid hold: model 91.6 block 73.8 (+17.8 ps), and ocv+crpr predicts 83.3``, exit 1
   * - Sign-off's slack at ``out_data[48]`` from ``fab_out_ready`` 10 ps larger
     - ``FAIL fab_in_*, fab_out_ready setup: the block session does not reproduce sign-off at 1 ports``, exit 1
   * - CRPR credit of the nominal ``obs_*`` paths unreadable (``none``)
     - ``FAIL obs_data, obs_valid hold: +7.8 ps, and the block session gives no prediction for the known causes (ocv+crpr)``, the same for setup, exit 1

A single bad port that stays above its group's worst still passes, as does one that stays within 5 ps of the block's group figure. In the first probe a hold value of ``obs_data[3]`` made 10 ps larger passed for that reason (the model came to 71.6 ps against the block's 73.8 ps), and 20 ps smaller passed because another port was then the group's worst. A missing view, an unread constraint line, a block session that picks another reference register than sign-off, or a model session with a warning stops the script with 2.

The corrected views are in ``build/model_ports/views2``, written with ``FLOW_DIR=build/flow``. ``make handoff`` then wrote the same nine views into ``build/handoff``, equal to those of ``views2`` apart from the header line, and they are the views committed in ``37e0639``. The probes of this record (path reports of the block, of the top and of a block session set up as the view writer) are in ``build/model_ports/probe3``.

Not checked: the models' ideal-clock use (clock tree path arcs), power and capacitance values, the ``rst_*`` ports (asynchronous, bounded by ``set_max_delay``), recovery and removal checks, and any top other than a lone instance. The view writer needs about a minute and 1.3 GB a view.
