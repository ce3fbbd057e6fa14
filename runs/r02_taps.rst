r02: trial synthesis and the choice of TAPS
===========================================

The statement of work lets the tap count lie between 2 and 4 after trial synthesis, and asks for the count nearest the 48,000-cell estimate. We synthesized the full RTL in ORFS (``CORNER = WC``, LVT, ``SYNTH_HIERARCHICAL = 1``, ``-noabc``, ``ABC_AREA = 1``, empty adder map) at TAPS 2 and 3, with ``VERILOG_TOP_PARAMS``.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Without buffers and ties
     - FIR cells
     - Standard-cell area
   * - 2
     - 53,153
     - 48,574
     - 27,043
     - 6,529 um2
   * - 3
     - 63,839
     - 58,695
     - 35,559
     - 7,807 um2

TAPS 2 is nearest to 48,000 on either count, and TAPS 4 would be further still, so the build uses 2 taps per phase. The FIR keeps a fixed part (window, Booth registers, final adders, output registers) of about 10,000 cells, which is why one tap costs about 8,500 cells rather than a third of the FIR. The outline was derived again from the TAPS 2 area: 6,529 um2 of cells and 7,933 um2 of macros fill 52% of a 212.1 x 131.8 um core.

Not checked: TAPS 4 was not synthesized.
