r20: why setup falls from the global route's estimate to the extracted wires
=============================================================================

This run changed no layout. It timed the first detailed route of r19's build B (commit ``e18f6b3``, ``5_2_route.odb``) four times in one arrangement (both corners, the flow's constraints read after the parasitics), with ``scripts/estimate_trial.tcl``: on the parasitics that the global route estimates, as the platform gives them and with its layer values scaled, and on the extraction of the same wires (``5_3_eco_before.spef``)::

   trial: estimate scaled by 1 1 1 1: worst setup 11.3 ps, TNS 0.0 ps, hold -55.9 ps
   trial: estimate scaled by 0.83 0.94 1 1: worst setup 48.4 ps, TNS 0.0 ps, hold -42.7 ps
   trial: estimate scaled by 0.83 1.06 1 1: worst setup 14.9 ps, TNS 0.0 ps, hold -47.1 ps
   trial: extracted: worst setup -88.5 ps, TNS -3937.6 ps, hold -38.9 ps

The factors are signal resistance and capacitance on M2 to M7. The first scaled trial takes the ratios summed over all signal nets (r19: extraction against estimate, x0.83 resistance, x0.94 capacitance), the second the capacitance ratio of the nets over 10 fF (x1.06). Neither comes near the extraction: a scale per layer class moves the worst setup by a few picoseconds, and the extraction reads 100 ps worse.

The worst extracted path, from ``u_capture/u_executor/read_buffer[0]`` to ``u_capture/u_fifo/storage[5][53]``, timed both ways:

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate (ps)
     - Extracted (ps)
   * - launch clock latency
     - 381.4
     - 399.8
   * - data path
     - 826.5
     - 925.2
   * - capture clock latency with reconvergence credit
     - 386.5
     - 383.5
   * - slack
     - +32.1
     - -88.5

Along the data path the long nets of the capture band read 20 to 37% more capacitance extracted than estimated (the ``_3877_`` output 9.8 against 12.4 fF, ``_3878_`` 13.8 against 16.8 fF, ``wire21586`` 12.9 against 17.7 fF, ``place13301`` 24.0 against 27.8 fF), and the gates that drive them 13 to 23% more delay. These nets run through the channels between the capture macros, where the routes are dense; the estimate has no coupling to neighbours, and the sum over all nets (x1.06 above 10 fF) hides the dense channels. The launch clock also arrives 18 ps later on the extracted wires.

So a calibration by layer, which the issue proposed, would not let repair before routing see these paths. What could is a capacitance derate on the nets through congested global-route cells, or a setup margin at the global route of about 100 ps on the capture band's paths alone. Neither was tried in this session; the ECO and the closure stage recover the 88.5 ps on the extracted wires (r19).
