r18: the flow's timing against sign-off's, on r17's database
=============================================================

This run changed no layout. It timed r17's final database (flow of commit ``2fed373``) and r17's own extraction again, with the final report of commit ``e18f6b3`` (``flow/final_report.tcl``: one mode at one corner a session, the parasitics read before the mode's constraints, clocks propagated), and compared the result with r17's sign-off run, endpoint by endpoint (``scripts/correlate.py``). It then timed reduced cases in the other session arrangements that the flow used up to r17 (``scripts/session_cases.tcl``). Everything here ran in scratch folders outside the checkout.

Result: the two timers agree
----------------------------

On the worst 20 setup and the worst 20 hold endpoints of sign-off and of the flow, in each mode at SS, TT and FF, the flow's final report and sign-off give the same slack to 0.05 ps. Both time the same endpoints (12,027 for setup in the functional modes, 12,021 in shift), and ``at_mean_arrival`` takes the same reference register for every clock. ``scripts/correlate.py`` printed::

   mode   corner side   endpoints  worst flow  worst s/o  max |diff|  at
   wide   SS     setup         20        10.3       10.3        -0.0  u_capture/u_fifo/out_data[49]$_SDFFE_PP0P_/D
   wide   SS     hold          20        28.8       28.8        +0.0  u_capture/u_fifo/storage[5][30]$_SDFFCE_PN0P_/SI
                 endpoints timed for setup: flow 12027, sign-off 12027; references 3 compared
   wide   TT     setup         20       183.6      183.6        -0.0  u_capture/u_fifo/out_data[16]$_SDFFE_PP0P_/D
   wide   TT     hold          20        16.8       16.8        -0.0  u_lms/ram_addr[1]$_SDFF_PP0_/SI
                 endpoints timed for setup: flow 12027, sign-off 12027; references 3 compared
   wide   FF     setup         20       248.4      248.4        -0.0  u_ref_tap/tx_stage1_data[416]$_SDFF_PP0_/D
   wide   FF     hold          20         9.2        9.2        -0.0  u_capture/u_executor/response_value[19]$_SDFFE_PP0P_/SI
                 endpoints timed for setup: flow 12027, sign-off 12027; references 3 compared
   narrow SS     setup         20        10.3       10.3        -0.0  u_capture/u_fifo/out_data[49]$_SDFFE_PP0P_/D
   narrow SS     hold          20        28.8       28.8        +0.0  u_capture/u_fifo/storage[5][30]$_SDFFCE_PN0P_/SI
                 endpoints timed for setup: flow 12027, sign-off 12027; references 3 compared
   narrow TT     setup         20       214.3      214.3        -0.0  u_capture/u_fifo/out_data[24]$_SDFFE_PP0P_/D
   narrow TT     hold          20        16.8       16.8        -0.0  u_lms/ram_addr[1]$_SDFF_PP0_/SI
                 endpoints timed for setup: flow 12027, sign-off 12027; references 3 compared
   narrow FF     setup         20       326.7      326.7        -0.0  u_capture/u_fifo/out_data[19]$_SDFFE_PP0P_/D
   narrow FF     hold          20         9.2        9.2        -0.0  u_capture/u_executor/response_value[19]$_SDFFE_PP0P_/SI
                 endpoints timed for setup: flow 12027, sign-off 12027; references 3 compared
   shift  SS     setup         20      5864.4     5864.4        +0.0  u_capture/u_fifo/out_data[40]$_SDFFE_PP0P_/D
   shift  SS     hold          20        15.3       15.3        +0.0  u_capture/u_fifo/storage[5][30]$_SDFFCE_PN0P_/SI
                 endpoints timed for setup: flow 12021, sign-off 12021; references 1 compared
   shift  TT     setup         20      6067.4     6067.4        -0.0  u_capture/u_fifo/out_data[24]$_SDFFE_PP0P_/D
   shift  TT     hold          20         7.9        7.9        +0.0  u_obs_align.obs_input[17]$_SDFF_PP0_/D
                 endpoints timed for setup: flow 12021, sign-off 12021; references 1 compared
   shift  FF     setup         20      6178.0     6178.0        +0.0  u_capture/u_fifo/out_data[21]$_SDFFE_PP0P_/D
   shift  FF     hold          20         2.5        2.6        -0.0  u_obs_align.obs_input[38]$_SDFF_PP0_/D
                 endpoints timed for setup: flow 12021, sign-off 12021; references 1 compared
   PASS correlation: 0 differences over 3.0 ps or endpoints timed by one side only, worst 20 endpoints of each side in each mode and corner

The parasitics are not a cause. The flow's extraction (``6_final_slow.spef``) and sign-off's (``parasitics/SS.spef``) hold the same 63,605 nets, and the sequence of every resistance and capacitance value in the two files is identical (the same MD5 over the value column). They differ in the hierarchy divider and in how names are escaped. Sign-off sets resistances on the cut layers before it extracts; on this layout that changes no value.

The libraries are not a cause here either. Sign-off reads a copy of the sequential libraries without the clock gates' ``when`` conditions; the flow reads the platform's. Both time the same endpoints, because no mode holds a gate's test enable at 1 (the shift constraints set the case value on the scan flops' SE pins instead).

The three differences known before
-----------------------------------

Each was timed on r17's database and extraction, in wide mode (hold at FF on two core endpoints and one ``fab_out_ready`` endpoint) and in shift (the worst ``obs_data`` endpoint). ``signoff`` is the arrangement above; ``two_corner`` loads SS and FF together with the parasitics before the constraints, as the ECO and shift hold stages do; ``sdc_first`` loads FF alone and reads the constraints before the parasitics, as every stage after routing did up to r17::

   case sdc_first shift: worst hold at fast -6.4 ps
   case sdc_first shift: hold at u_obs_align.obs_input[2]$_SDFF_PP0_/D -6.4 ps, capture clock arrives 244.5 ps
   case sdc_first shift: mean latency of scan at fast 234.6 ps
   case sdc_first shift: at_mean_arrival reference of scan is u_fir.g_phase[0].u_phase/b_correction_i[22]$_SDFF_PP0_/CLK
   case signoff shift: worst hold at fast 2.6 ps
   case signoff shift: hold at u_obs_align.obs_input[2]$_SDFF_PP0_/D 2.6 ps, capture clock arrives 244.5 ps
   case signoff shift: mean latency of scan at fast 234.6 ps
   case signoff shift: at_mean_arrival reference of scan is u_capture/u_fifo/storage[4][21]$_SDFFCE_PN0P_/CLK
   case two_corner shift: worst hold at fast 2.7 ps
   case two_corner shift: hold at u_obs_align.obs_input[2]$_SDFF_PP0_/D 2.7 ps, capture clock arrives 244.5 ps
   case two_corner shift: mean latency of scan at fast 234.6 ps
   case two_corner shift: at_mean_arrival reference of scan is u_capture/u_fifo/storage[15][32]$_SDFFCE_PN0P_/CLK
   case sdc_first wide: worst hold at fast 9.2 ps
   case sdc_first wide: hold at u_capture/u_fifo/storage[1][28]$_SDFFCE_PN0P_/SI 9.2 ps, capture clock arrives 256.4 ps
   case sdc_first wide: hold at u_capture/u_executor/response_value[27]$_SDFFE_PP0P_/SI 9.4 ps, capture clock arrives 250.9 ps
   case sdc_first wide: hold at u_capture/u_fifo/out_data[49]$_SDFFE_PP0P_/D 59.2 ps, capture clock arrives 215.7 ps
   case sdc_first wide: mean latency of core at fast 237.6 ps
   case sdc_first wide: mean latency of tx at fast 231.5 ps
   case sdc_first wide: mean latency of fab at fast 190.9 ps
   case sdc_first wide: at_mean_arrival reference of core is u_lms/ram_wdata[0]$_SDFF_PP0_/CLK
   case sdc_first wide: at_mean_arrival reference of fab is u_capture/u_fifo/out_data[10]$_SDFFE_PP0P_/CLK
   case sdc_first wide: at_mean_arrival reference of tx is u_ref_tap/tx_stage1_data[57]$_SDFF_PP0_/CLK
   case signoff wide: worst hold at fast 9.2 ps
   case signoff wide: hold at u_capture/u_fifo/storage[1][28]$_SDFFCE_PN0P_/SI 9.2 ps, capture clock arrives 256.4 ps
   case signoff wide: hold at u_capture/u_executor/response_value[27]$_SDFFE_PP0P_/SI 9.4 ps, capture clock arrives 250.9 ps
   case signoff wide: hold at u_capture/u_fifo/out_data[49]$_SDFFE_PP0P_/D 59.2 ps, capture clock arrives 215.7 ps
   case signoff wide: mean latency of core at fast 237.6 ps
   case signoff wide: mean latency of tx at fast 231.5 ps
   case signoff wide: mean latency of fab at fast 190.9 ps
   case signoff wide: at_mean_arrival reference of core is u_lms/acc_q[1][16]$_DFFE_PP_/CLK
   case signoff wide: at_mean_arrival reference of fab is u_capture/u_decoder.image_offset[35]$_SDFFE_PP1P_/CLK
   case signoff wide: at_mean_arrival reference of tx is u_ref_tap/tx_stage1_data[328]$_SDFF_PP0_/CLK
   case two_corner wide: worst hold at fast 9.2 ps
   case two_corner wide: hold at u_capture/u_fifo/storage[1][28]$_SDFFCE_PN0P_/SI 9.2 ps, capture clock arrives 302.7 ps
   case two_corner wide: hold at u_capture/u_executor/response_value[27]$_SDFFE_PP0P_/SI 9.4 ps, capture clock arrives 297.2 ps
   case two_corner wide: hold at u_capture/u_fifo/out_data[49]$_SDFFE_PP0P_/D 59.2 ps, capture clock arrives 215.7 ps
   case two_corner wide: mean latency of core at fast 260.8 ps
   case two_corner wide: mean latency of tx at fast 231.5 ps
   case two_corner wide: mean latency of fab at fast 190.9 ps
   case two_corner wide: at_mean_arrival reference of core is u_lms/g_gradient_q[0][3]$_SDFF_PP0_/CLK
   case two_corner wide: at_mean_arrival reference of fab is u_capture/u_decoder.image_offset[104]$_SDFFE_PP0P_/CLK
   case two_corner wide: at_mean_arrival reference of tx is u_ref_tap/tx_stage1_data[331]$_SDFF_PP0_/CLK

1. Both corners in one session: the generated ``core`` clock takes the slow corner's latency up to its source pin at the fast corner too. The mean latency of ``core`` at FF reads 260.8 ps instead of 237.6 ps, and the capture clock of the core endpoints arrives 46 ps later. A path whose two ends are both on ``core`` keeps its slack (9.2 ps in both), because the common part cancels. A path between ``core`` and a macro branch, a port or another clock does not, which is how the capture RAMs' hold read 20 ps better in the ECO's session than at sign-off (r15). This is the timer's own behaviour with several corners, and the flow works round it: the hold repair of the functional modes (``flow/hold_fast.tcl``), every closure session and every final report load one corner.
2. ``at_mean_arrival``: the reference register is the one nearest the clock's mean arrival at every corner loaded, on the wires that the timer has when the constraints are read. With the constraints read before the parasitics (``sdc_first``), the shift mode's reference moved from ``storage[4][21]`` to a FIR register, and the ``obs_data[2]`` hold check read -6.4 ps instead of +2.6 ps. With both corners loaded it took a third register (``storage[15][32]``), 0.1 ps apart on that path. Commit ``e18f6b3`` reads the parasitics before the constraints in every session on routed wires (the ECO, both hold stages, the closure sessions, the final reports and the hand-off views), as sign-off does.
3. The flow's final report up to r17 timed the flow's own constraints, in which the scan ports are timed against a core register, while sign-off times them against ``clk_scan`` in shift. The final report now times each sign-off mode with that mode's constraints.

Checks seen to fail
-------------------

``scripts/correlate.py`` was run on a copy of the flow's reports in which one endpoint's hold slack was raised by 5 ps. It exited 1 and printed::

   wide FF hold: u_capture/u_fifo/storage[1][28]$_SDFFCE_PN0P_/SI flow 14.2 ps, sign-off 9.2 ps
   FAIL correlation: 1 differences over 3.0 ps or endpoints timed by one side only, worst 20 endpoints of each side in each mode and corner

With one of the flow's files removed it printed ``FAIL correlation: ... is missing`` and exited 2.

The insertion check of ``scripts/clock_tree_check.tcl``, now held to 5 ps of each target, was run on r17's own clock measurements. It failed both trees, as it must::

   FAIL insertion_core: mean 391.4 ps in wide, target 380 ps within 5 ps, +11.4 ps off
   FAIL insertion_tx: mean 361.5 ps in wide, target 350 ps within 5 ps, +11.5 ps off
