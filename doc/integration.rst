Merganser-OEQ integration notes
===============================

Merganser-OEQ (``merganser_oeq``) is one flat ASAP7 block, planned at about 215 by 135 um, with 17 SRAM macros inside. The transceiver carries one instance, placed in the transmit bus between the DPD actuator on its west side and the DAC interface on its east side, with the observation ADC interface to the south and the adaptation processor and fabric router to the north. The pins are described in *Merganser-OEQ interface*, section *Ports*, and their placement along the edges in *Merganser-OEQ specification*, section *Floorplan*.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - the routed block with its macros as placed
   * - LEF
     - the abstract, with the signal pins at the edges on M4 to M7 and the supply pins on M9
   * - Liberty
     - one timing model per mode (wide, narrow, shift), each at SS, TT and FF, written one corner a session
   * - SDC
     - one file per mode (wide, narrow, shift) with the clocks, port budgets and crossing bounds of the block
   * - Netlist
     - the final Verilog netlist of the routed database, with the scan chains stitched
   * - SPEF
     - parasitics of the routed database (one extraction; the kit has one set of rules for every corner)
   * - Pin order
     - each port with its edge, layer and position, in the order in which it is placed

``make handoff`` writes all views from the routed database. The LEF, the Liberty models, the SDC files and the pin order are committed in the project's ``views/`` folder, each marked as generated in its first line; the GDS, the netlist and the SPEF are build outputs. The netlist carries the 16 stitched scan chains. One extraction serves every corner, because the kit has one set of extraction rules; the timing views apply each corner's libraries to it. Two ``make handoff`` runs from the same database, in checkouts at different paths and with environments of different sizes, give byte-identical views.

Each Liberty model is written by ``write_timing_model`` in an OpenROAD session of its own for one mode at one corner (``flow/handoff_views.tcl``): that corner's libraries, the routed database, the extraction read before the mode's constraints, and every clock propagated, so the clock insertion of each tree is inside the model's arcs. With several corners in one session the fast model would take the slow clock-to-output. Before the model is written, the SDC's driving cell is taken off every input, because the top adds its own driver and the model writer would count the cell into every arc. The arcs have no slew axis, so each input is given the transition that makes its loads see the slew that the driver gives them in the block. The writer finds it by iteration, because OpenSTA degrades a transition set at the pin along the port wire as if from an ideal source (on ``clk_scan`` at SS, 29.6 ps at the pin gives the driver's 57.1 ps at the first clock buffer). The extraction is then read once more, so that the output arcs do not count the SDC's 4 fF load twice.

Views of release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0.1 changes the views only, and its layout is the same DEF as release 1.0's. The LEF and the pin order are unchanged. In the SDC files the eight macro derate lines now stand in order of cell name. ``write_sdc`` gave them in the order of its library cell table, which changed from one session to the next, so a rebuild in another checkout did not match the committed files. No constraint changed. In the Liberty models every input has the transition described above, in place of the slew at its pin. The clock tree arcs of ``clk_obs_a`` and ``clk_obs_b`` come 1.0 to 1.8 ps earlier in wide and narrow mode, and those of every clock 1.0 to 2.7 ps earlier in shift mode, which is what release 1.0's models had too late against the block. Arcs from ``clk_tx`` and ``clk_fab`` in the functional modes move by less than 0.1 ps.

Views of release 1.1
~~~~~~~~~~~~~~~~~~~~

Release 1.1's views are in ``views/release_1_1/``, written by the same ``make handoff`` writer from the ECO's final database (``make eco-handoff``). Those committed now come from run 14, the first layout of the ECO that the router leaves without markers (``runs/r33_eco_repair.rst``). That layout's whole sign-off has not been run, so they are not yet for integration. The LEF and the pin order are the same as release 1.0.1's, because the ECO keeps every port, pin and the outline. The SDC files add the ``set_max_delay`` from ``rst_obs_n`` to the ``fab`` clock that bounds the new synchronizer's reset. The ``fab`` port budgets now count from ``u_capture/u_decoder.image_offset[93]`` in place of ``image_offset[28]``, because the reference register is the one whose arrival lies nearest the tree's mean, and on the ECO's wires that is another register of the same tree; the ``core`` and ``tx`` references are release 1.0.1's. The Liberty models are written anew from the ECO's database, whose closure stage swapped the Vt of 71 cells, two clock cells of the ``core`` root among them, and ``make eco-model-ports`` compares them with the ECO's own timing.

Release 1.0.1's views stay in ``views/``. Release 1.0.1 is still signed off and rebuilt by ``make signoff``, whose sign-off compares those views with the rebuilt ones, and a top that has integrated 1.0.1 keeps them until it moves to 1.1. A top takes the views of the release whose GDS it uses.

The models must be timed with propagated clocks at the top. With an ideal clock, OpenSTA also takes the model's clock tree path off the capture clock and counts the insertion twice. The port budgets count from the reference register's late arrival for maximum delays and from its early arrival for minimum delays, so a top that gives the budgets of the table below must add the arrivals of the block's reference registers, which are 50 ps apart for ``core`` in wide mode at SS.

The models leave out five things:

* OCV inside the block. Every arc is nominal, and the top's derates act on the arc as a whole, so input setup and hold through a model come out 5 to 55 ps optimistic against the block's own timing.
* A separate early clock-to-output. The model has one clock-to-output arc an edge, from the late path, so output hold through a model is 8 to 24 ps optimistic. Hold across the block's edge must be timed flat, with the netlist and the SPEF.
* The generated ``core`` clock. It is removed before the model is written, because the model writer finds no arcs behind a generated clock. Its master, ``obs_a`` in wide mode and ``obs_b`` in narrow mode, reaches the core registers through the rate mux that the mode's case analysis sets.
* A driving cell on the inputs, which the top adds.
* Slow and fast views of the macros. The macros inside have typical views only, which the block's timing derates by 10%, so every arc through a macro is an estimate.

``make model-ports`` (``scripts/model_ports.py``) times the ports through each model in a top of their own and compares every input and output, on setup and hold, with the routed block timed as sign-off times it. Each port must match the block within 5 ps, or match within 5 ps what one of the causes above predicts for that port from the block's own timing (OCV, the missing CRPR credit, and the late clock-to-output). Inputs that case analysis holds, the unread header bits ``fab_in_data[47:40]``, the clocks, the resets and the supply pins are not compared, and the check lists them with the reason. The input setup and hold and the output hold that a model gives are therefore not sign-off figures. Run r27 gives the results for the views of release 1.0.1.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Requirement
   * - ``clk_obs_a``
     - 1105.92 MHz
     - running in both functional modes
   * - ``clk_obs_b``
     - 737.28 MHz
     - running in both functional modes
   * - ``clk_tx``
     - equal to the core rate of the mode
     - any phase to the converter clocks
   * - ``clk_fab``
     - 500 MHz
     - asynchronous to the others
   * - ``clk_scan``
     - 100 MHz
     - test only

Both converter clocks must run in wide and in narrow mode. The rate control runs on ``clk_obs_a`` and the glitch-free mux needs both sources to switch, so a stopped converter clock leaves a rate switch unfinished. The rate changes only through a ``RATE_SWITCH`` request. A ``clk_tx`` that stops or drifts during adaptation is seen as a slip, and the channel waits for a re-arm.

The clocks must run while a reset is asserted, because the block's flops take a synchronous reset from a synchronizer in each domain. Each of ``rst_obs_n``, ``rst_tx_n`` and ``rst_fab_n`` must be held low for at least 20 ns. The resets can be asserted in any order, alone or together. What each one clears is listed in *Merganser-OEQ interface*, section *Resets*.

The fabric link behaves differently at a reset in releases 1.0 (and 1.0.1, which has the same layout) and 1.1. The views of release 1.0.1 are under ``views/`` and those of release 1.1 under ``views/release_1_1/``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Release 1.0 and 1.0.1
     - Release 1.1
   * - ``rst_obs_n`` alone
     - The link goes on for up to five fab and five core cycles after the fall (16.8 ns at the narrow rate). A request taken in that window, or whose response has not been taken in full when the reset reaches the fabric side, is dropped, and the host must offer it again once ``fab_in_ready`` rises.
     - ``fab_in_ready`` is 0 from the first ``clk_fab`` edge after the fall. A request of which a word was taken is kept and answered after the reset, so the host no longer loses a request to ``rst_obs_n``. A response whose header was taken is cut, and ``fab_in_ready`` rising while the host still expects words of it is the notice.
   * - ``rst_fab_n``
     - The fabric-side outputs follow the reset at the first ``clk_fab`` edge after the fall. A request word taken at that edge is dropped, and a response word taken there counts as delivered.
     - ``fab_in_ready`` and ``fab_out_valid`` fall with the reset itself, through the set pins of the fabric side's reset synchronizer. No word moves while the reset is low.

In release 1.1 the fall of ``fab_in_ready`` and ``fab_out_valid`` at ``rst_fab_n`` is not timed, and the Liberty models have no arc from ``rst_fab_n`` to them. It is safe only because the fabric's end of the link is reset by the same ``rst_fab_n`` at the same time, so the top must reset the fabric router's port from that same source. A request that ``rst_fab_n`` drops may already have taken effect in the core (a rate switch whose drain has begun still completes).

Release 1.1 also keeps a slip until the host re-arms. In release 1.0 a channel froze only if the pointer distance was still out of its window when the channel began to adapt, so a ``rst_tx_n`` or a stopped ``clk_tx`` during a channel start could go unnoticed once the write pointer was back in line, and a channel started while ``STATUS.slip`` was set could adapt. The channel then adapted on buffer words a lap old. In release 1.1 either case ends in the frozen state with ``STATUS.slip`` set, after the first word that can carry a residual, and a host that sees ``STATUS.slip`` sends a ``REARM`` as before. Nothing else at the ports changes.

At the slow corner the ``core`` tree has an insertion delay of 380 ps from the converter clock pins, through the rate mux, and the ``tx`` tree 350 ps from ``clk_tx``, which matches the neighbours' flops on the transmit bus, each within 5 ps. Skew within each tree is at most 80 ps. Measured on the release build (r19, and the same in r26), as the mean late arrival at the registers without derates, in ps:

.. list-table::
   :header-rows: 1

   * - Tree
     - Mode
     - Mean at SS
     - Mean at TT
     - Mean at FF
     - Skew at SS
   * - ``core``
     - wide
     - 380.4
     - 287.2
     - 235.1
     - 53.2
   * - ``core``
     - narrow
     - 379.0
     - 286.2
     - 234.2
     - 53.2
   * - ``tx``
     - wide and narrow
     - 350.4
     - 272.4
     - 227.8
     - 51.1
   * - ``fab``
     - wide and narrow
     - 323.0
     - 242.8
     - 196.4
     - 43.6
   * - all three, on ``clk_scan``
     - shift
     - 368.9
     - 280.6
     - 231.2
     - 57.5

The macros of ``core`` and ``tx`` are clocked ahead of their tree's registers on branches of their own, 89 ps and 109 ps at SS in wide mode (r19), so that the macros' hold is met by the clock.

Port budgets
------------

Delays are in ps and count from the mean clock arrival at the block's port registers. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs see 4 fF. Minimum output delays are 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input, wide / narrow
     - Input minimum
     - Output, wide / narrow
   * - Observation in
     - ``obs_data``, ``obs_valid``
     - ``core``
     - 405 / 610
     - 30
     -
   * - Transmit in
     - ``tx_in_data``, ``tx_in_valid``
     - ``tx``
     - 450 / 680
     - 0
     -
   * - Transmit out
     - ``tx_out_data``, ``tx_out_valid``
     - ``tx``
     -
     -
     - 450 / 680
   * - Residual out
     - ``res_data``, ``res_valid``
     - ``core``
     -
     -
     - 360 / 540
   * - Fabric
     - ``fab_in_*``, ``fab_out_*``
     - ``fab``
     - 1100
     - 0
     - 1100

The scan ports are timed on ``clk_scan`` in shift only, with the delays given in the shift SDC. The resets are asynchronous inputs.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, shifted on ``clk_scan`` at 100 MHz with ``scan_en`` high. Each chain stays inside one clock tree. ``scan_en`` is also the test enable of the block's clock gates, so the registers behind them shift too. ``scan_mode`` switches every tree to ``clk_scan`` through a test mux that is not glitch-free. It is static, and must be changed only while all three resets are asserted. In functional operation ``scan_mode`` and ``scan_en`` are 0.

The reset synchronizers and the converter-side flops of the rate control are not on the chains.

Power
-----

The supply pins, ``VDD`` and ``VSS``, are straps on M9 across the whole block. M8 and M9 carry only power, and signals inside the block stop at M7. The block's own static drop from its M9 pins to the cells stays within 3% of 0.63 V (18.9 mV) per rail: 2.62% on VDD and 2.40% on VSS in the release build (r19 and r26), with ideal supplies at the pins, so the drop of the chip's grid above those pins must be budgeted separately. The sign-off power analysis of the release build (r19 and r26), with the activity of the testbench's workload run, gives 169.1 mW in wide mode at TT, of which the macros take 133.6 mW and leakage 2.3 mW. The planning estimate had been about 87 mW. The macros' share rests on their typical-only views, and glitch power is left out because the activity comes from a run without cell delays.
