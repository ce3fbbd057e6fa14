r03: first placement of the full RTL, TAPS 3
============================================

The first placement of the full RTL (TAPS 3, 63,925 cells, core 221.2 x 137.4 um) used a working copy of the flow SDC, because the committed one named ``u_rate_ctrl/rate_select``, a register that synthesis names after its output port ``core_rate``.

::

   worst slack max -150.70
   tns max -279.63
   worst slack min -15.13
   Startpoint: u_capture/u_fifo/write_pointer[4]   Endpoint: u_sync_wptr.stage1[4]/D

Only two endpoints failed, and both were crossings that had lost their bound. Synthesis merged the MSB of each FIFO Gray pointer with the binary pointer's MSB (they are equal), so the exception written from ``write_gray*`` and ``read_gray*`` no longer covered that bit, and the path was timed as a same-clock path at the fab period. The worst real core paths had +60.7 ps (reference read-mux select into the A1 register), +61 ps (LMS sign to gradient) and +71 ps (FIR F1).

The fix bounds both pointers from their source clock to the synchronizer's first stage, and ``rtl_cells`` in the SDC now takes alternative names for a register. The run took 63 s of synthesis, 17 s of floorplan, 22 s of grid, 510 s of global placement, 44 s of repair and 32 s of detailed placement on 8 threads.

Not checked: global routing congestion (the run was stopped after 7 minutes on the unbuilt clock nets).
