r08: detailed routing and the first routed timing
=================================================

Detailed routing of the r07 global route (flow of commit ``da200d9``) on 8 threads took 31.6 minutes and 21.9 GB at its peak, and ended clean:

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Total wire length = 535917 um.
   Total number of vias = 613580.

Signals use M2 to M7 only (M7 carries 14,161 um, mostly the tx bus jogs and the north pins), and M8 and M9 carry only the grid. The picture is ``r08_route.png``.

With parasitics extracted from the routed wires (OpenRCX and the platform's rules), the ECO stage measured the routed design before repair:

::

   eco: routed worst setup slack -108.3 ps, hold -6.8 ps
   Found 495 endpoints with setup violations.   TNS -11778.3 ps

The worst endpoints are the capture write registers under the north band again (``u_capture/write_residual[45]``), fed from ``u_lms/cap_valid`` in the middle of the core, and the real wires made the path 62 ps worse than at global route. The ECO stage then stopped in ``repair_timing``:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_capture/place14845/Y' ...

The stage was then changed to rebuild the global routes before the repair and to let the repair resize scan flops (``SDFH*`` is barred only to keep scan cells out of synthesis). The repair then met setup and hold on the routed parasitics with 27 resized cells, mostly the under-sized scan flops that drive the capture enables, and 10 more for hold:

::

   final |  0 |  27 |  0 |  0 |  0 | +0.0% |  5.964 | -11503.6 |  0.0 |  0 | u_capture/u_fifo/storage[7][51]/D
   final |  0 |  10 |  0 | +0.0% | 5.044 | 0.000 | u_capture/write_residual[53]/SI
   eco: 166 nets rerouted

The detailed route of those 166 nets went wrong, though: its first iteration ended with 2,102,516 markers, so the routed wires of the rest of the design were not kept as they were. The run was stopped there, and there is no ``6_final.odb``, no GDS and no sign-off run yet. The ECO's rerouting (which nets keep their wires, and the guides of the incremental route) is the first thing to fix.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 (global route)
     - r08 (detailed route, extracted)
   * - Setup WNS at SS
     - -46.1 ps
     - -108.3 ps
   * - Setup TNS at SS
     - -563.7 ps
     - -11,778 ps
   * - Hold WNS at FF
     - -8.3 ps
     - -6.8 ps
   * - Router markers
     -
     - 0

Next: the register stage in front of the capture writes (r07) removes the worst group at its cause, and the ECO stage needs the global routes kept (or rebuilt incrementally) before ``repair_timing`` on the routed database. Not checked: fast-corner setup and the narrow and shift modes on the routed database.
