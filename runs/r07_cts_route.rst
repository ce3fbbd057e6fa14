r07: scan, clock trees and global routing
=========================================

Run with the flow scripts of commit ``da200d9``, from the TAPS 2 placement.

Scan stitching put 5,152 flops on 16 chains by location, each inside one tree: 12 on ``core`` (310 or 311 flops, 800 to 1,200 um of wire), 3 on ``tx`` (348 and 349) and 1 on ``fab`` (370). The synchronizers, the rate control and the mux enables stay off the chains.

The tree was built per clock, with the 17 macro clock pins taken off the register tree and hung on an early branch 100 ps ahead of the registers, so that the macros' 50 ps hold is met by the lead rather than by buffers. Root delays were then sized for the insertion targets. After repair with the SDC read again (both corners):

::

   clock  corner  count   min_ps  mean_ps   max_ps  skew_ps
   core   slow    3730    365.8    396.0    416.7     50.9
   tx     slow    1049    348.1    372.6    394.0     45.8
   fab    slow     373    305.6    331.4    343.3     37.7
   scan   slow    5152    377.1    409.3    433.5     56.5
   worst slack max 21.88   worst slack min 8.34

Skew is within 80 ps in every domain and across all trees on ``scan``. Insertion is 16 ps over the 380 ps target on ``core`` and 23 ps over the 350 ps target on ``tx``; the own clock check holds these to 5% and will fail ``tx`` as it stands.

Global routing on M2 to M7 converged with no overflow after the congestion iterations (25% of the derated resources used, 634,317 um of wire). Timing on global-route parasitics fell to WNS -46.1 ps (TNS -563.7 ps) and hold -8.3 ps. The worst path starts at ``u_lms/cap_valid``, a scan flop of the smallest drive whose output reaches the enables of 128 capture write registers under the north band (314 ps of slew at the flop, 833 ps of data arrival from a 466 ps clock). A register copy of the capture inputs next to the band would cut that wire, and the capture content would only move by one cycle inside the block; that change needs a new synthesis and is the next RTL change.

Not done in this run: detailed routing had started (iteration 0 with 7,427 markers at 90%) when this record was written.
