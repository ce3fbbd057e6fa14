r28: release 1.1's patch on release 1.0's database, first routing rounds
=========================================================================

Release 1.1 is a functional ECO of the fabric link's resets on release 1.0's final database. This record covers the first runs of its two new stages, ``make eco-cones`` and ``make eco-apply``, from commit ``dd3f792`` with the patch as reviewed. It decided how changed logic is found and how the patch is routed, and it found why the patch first missed setup. Nothing of 1.1 is signed off yet.

Finding the changed logic
-------------------------

The patched RTL is synthesized with release 1.0's settings, and each register input and output port is compared with 1.0's synthesis. A first version compared the cones by structure, with gate and net names left out. A small trial patch (one extra flop in ``oeq_link_reset``) showed why that fails: 562 points differed, because synthesis buffers each net by its load count and maps the whole ``u_capture`` module afresh. With buffers passed through, 382 still differed, since the mapping of unrelated capture logic changed too (``capture_done`` read ``capture_running`` through an ``AND3`` in one netlist and a ``NOR2`` in the other).

The stage now simulates every net under 4,096 patterns and compares the values at each point. On the trial patch this found exactly the three points that the RTL changes. On the reviewed patch it found 110, but missed ``link_down_core`` and ``link_clear_core``, whose new term (``!switch_pending`` in ``core_quiet``) shows only when about fifteen register bits line up, once in some 32,000 patterns. The cones that differ in structure but not in value (1,057 of them) are therefore proved in Yosys (``equiv_make``, ``equiv_simple``) from Verilog of each cone that the stage writes from the Liberty functions:

::

    eco_cones: 110 points differ in value, 1057 differ in structure alone
    eco_cones: Yosys proves 1055 of 1057 points the same, 2 differ
    eco_cones: 112 points changed or new, 0 removed, 412 gates in their cones

The 112 points are 4 new registers (the three flops of ``u_rst_sync_obs`` and ``replay``), 104 decoder register inputs, the two core-side link registers and the two outputs ``fab_in_ready`` and ``fab_out_valid``. The stage takes about 6 minutes, most of it in the proof.

Building and routing the patch
------------------------------

``eco/eco_apply.tcl`` removes the fill, builds the 412 gates, the 4 flops and 4 tie cells, connects each changed pin to its new logic and sweeps what no longer drives anything (350 cells, 15 of them hold buffers and 6 placement buffers of 1.0). New logic reads an input after its port and hold buffers, as 1.0's logic did. ``replay`` joins the scan chain of the nearest scan flop on its clock leaf, and the three synchronizer flops stay off the chains like every reset synchronizer. Each new cell starts at the mean place of what it connects to, and detailed placement finds it a site with every cell of 1.0 held in place (maximum displacement 8.6 um on the trial).

Three routing runs failed before the fourth, each with ``make eco-apply`` on release 1.0's final database:

.. list-table::
   :header-rows: 1

   * - Run
     - Failure
     - Cause and fix
   * - 1
     - ``GlobalRouter::updateDirtyRoutes`` crashed (signal 11)
     - nets destroyed by the sweep after the router had marked them; the incremental start now comes after the edits, and each touched net of 1.0 gets one pin reconnected after it
   * - 2
     - ``DRT-0222 Pin fab_in_data[38] is not visited by any guide``
     - the cone collection stopped at a buffer on the point's own net, so cones behind a buffered register input were never built and the sweep took out port buffers; collection now passes through buffers, and every new net is checked for one driver
   * - 3
     - detailed routing ended with 0 violations, then ``design_is_routed`` listed 420 unrouted nets, every new one
     - the router does not route a net made before its incremental start; the pins of each new net now move to a net made after it, and the emptied nets are destroyed after the router's end
   * - 4
     - routed: 0 violations after 11 iterations, no net left unrouted, in 25 minutes at 8 threads
     -

Release 1.0's closure stage, run on run 4's database, then measured the patch as sign-off sets up each mode and corner:

::

    closure: measure in wide at SS, worst setup -1080.5 ps, hold 27.6 ps
    closure: hold in wide at FF, worst setup -173.4 ps, hold 7.8 ps

Hold at FF is 2.2 ps short of the closure target of +10 ps. A probe of the placed patch with placement estimates had shown up to -168 ps, so routed clock wires matter here and such probes do not. Setup is far off, and the cause is fanout, not wires:

::

    1100.0 1100.0 ^ input external delay
     37   38.9  259.7   90.7 1199.7 ^ input15897/Y (BUFx2_ASAP7_75t_L)
     40   66.1  834.1  428.6 1628.2 ^ eco_40/Y (AND3x1_ASAP7_75t_L)
     83   91.6 1038.9  630.2 2258.4 v eco_92/Y (NAND2x1_ASAP7_75t_L)
     36   44.1  575.2  542.4 2800.9 ^ eco_131/Y (NAND2x2_ASAP7_75t_L)
                             -740.1   slack (VIOLATED)   u_capture/u_decoder.request_data[16]

The stage had copied the cones without synthesis's buffers, which the comparison passes through, so one gate drove 83 loads. The closure stage then stopped on a swap it could not make (``NAND2x2_ASAP7_75t_SL does not share the footprint of NAND2x1_ASAP7_75t_L``).

Two fixes were tried. A resizer run on the new logic alone, with every cell of 1.0 and every untouched net set dont_touch, stopped at once (``RSZ-3006 Failed to insert buffer before loads for net eco_net_4957``), because the new nets' loads include registers of 1.0, which it may not reconnect. Copying the cones with their synthesis buffers (run 6, ``make eco-cones`` now keeps them) gives 511 gates instead of 412, 519 cells added with the four flops and four tie cells, 350 taken out and 810 nets to route again. It routed with 0 violations and no net left unrouted in 25 minutes, and the closure stage then ran through:

::

    closure: measure in wide at SS, worst setup -117.2 ps, hold 29.3 ps
    closure: core registers 380.6 ps after the trim (target 380.6), macros 291.0 ps
    closure: tx registers 350.8 ps after the trim (target 350.0), macros 241.3 ps
    closure: 45 cells swapped in all
    closure: check in wide at SS, worst setup 12.6 ps, hold 29.2 ps
    closure: check in wide at FF, worst setup 270.0 ps, hold 10.1 ps
    closure: check in shift at SS, worst setup 5865.5 ps, hold 27.0 ps
    closure: check in shift at FF, worst setup 6151.6 ps, hold 10.1 ps

Narrow gives the same setup and hold as wide at SS and FF. Before and after the patch, from the closure stage's own sessions (set up as sign-off sets up its own; the ECO's sign-off has not run yet):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r26, sign-off)
     - Patched, after closure (run 6)
   * - setup at SS, wide and narrow
     - +16.4 ps
     - +12.6 ps
   * - hold at FF, every mode
     - +10.3 ps
     - +10.1 ps
   * - setup at SS, shift
     - +5,868.3 ps
     - +5,865.5 ps
   * - core insertion at SS
     - 380.4 ps (wide)
     - 380.6 ps
   * - tx insertion at SS
     - 350.4 ps
     - 350.8 ps

Setup is 2.4 ps short of the ECO's target of +15 ps, though above sign-off's floor. The final report at SS lists twenty input pins of the new logic over the library's 320 ps data slew, worst ``eco_254/A1`` at 417.1 ps, and none at TT or FF. The copied gates keep the sizes that synthesis chose for its own wire model, and neither the patch nor the closure stage resizes them.

The ECO's sign-off, ``signoff run signoff/merganser_oeq_eco.toml``, was then run on this database (``build/signoff/eco``). These checks passed: lock, size, structure, equiv (the patched database against the patched RTL's synthesis, register by register), placement, design, grid, crossings (18 of 18, the new synchronizer under the three-stage reset entry), LVS, parasitics, slack (63 of 63, every mode and corner), corners, bench, coverage, macros, gatesim, DRC, routing, power, rtl, mutants, IR, clocks, constrained, exceptions and sdc. Three failed:

::

    FAIL  frozen       4 of 6 items passed
            fail placement: 350 changes: hold18415 (removed), hold18516 (removed), ... and 345 more
            fail clock_tree: 6 changes: clk_core_delay_017126 (was BUFx4_ASAP7_75t_L ..., is BUFx4_ASAP7_75t_SL ...), ...
    FAIL  electrical   16 of 19 items passed
            fail slew/wide/SS: 20 pins over; worst eco_254/A1 0.4171 ns (at most 0.32)
    FAIL  goals        5 of 6 items passed
            fail nets_rerouted: 1581 (at most 810)

The 350 placement changes are the cells that the patch takes out, which the ``[frozen]`` table must list by name with the reason. The six clock tree changes are Vt swaps of release 1.0's clock buffers by the closure stage's insertion trim, which ran again on the patched database. The check counts 771 nets more than the 810 that the patch touched. The router is known to move neighbouring wires too, which would explain them, but the list was not traced, so either the goal's derivation must count such neighbours or the routing must hold them. The run's faults had not finished when the session stopped, and its verdict is not recorded.

Not done in this record: the fixes for these three checks, the ECO's views and model-ports, a picture of the patched layout, and ``make signoff`` with the ECO.
