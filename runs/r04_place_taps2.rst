r04: placement at TAPS 2
========================

With TAPS 2 and the outline derived from its synthesis (core 212.1 x 131.8 um, die 214.3 x 133.9 um), the placed design meets setup at the slow corner with ideal clocks.

::

   [INFO RSZ-0098] No setup violations found
   worst slack max 64.65
   tns max 0.00
   worst slack min -15.03
   Design area 15342 um^2 55% utilization.
   Vt L     52449 cells  99.4%
   Vt R       316 cells   0.6%

The worst setup path is the response FIFO's write enable: ``write_pointer[4]`` through the full flag into the 1,024 storage flops, with three buffer stages for a fanout of about 100 (783 ps of arrival against 848 ps required). The worst hold paths are the coefficient store's write data, 15 ps short of the macro's 50 ps hold before the clock tree. The clock tree is to meet that by skew, with the macro clock pins on an early branch.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 (TAPS 3)
     - r04 (TAPS 2)
   * - Setup WNS
     - -150.8 ps (lost exception)
     - +64.7 ps
   * - Setup TNS
     - -287.6 ps
     - 0
   * - Hold WNS (no tree)
     - -15.3 ps
     - -15.0 ps
   * - Placed utilization
     - 55.4%
     - 54.9%

``scripts/check_floorplan.tcl`` passes on this database except the scan chains, which are not stitched yet and stand in ``signoff/pending``. The placement picture is ``r04_place.png``.

Not checked: global routing and congestion, the clock tree, and setup at the fast corner and in narrow and shift modes.
