Merganser-OEQ specification
===========================

Merganser-OEQ is the observation-path adaptive equalizer of an eight-transmit wideband transceiver. It taps the 512-bit transmit bus, keeps the last 256 samples of each channel in a reference buffer, and runs a two-phase complex LMS FIR on the selected channel's reference against the observation stream of the switched observation receiver. The residual leaves on the north edge every core cycle, two complex samples per cycle. Configuration, coefficient access and captures travel as packets on the fabric link.

The block is one flat level, ``merganser_oeq``, in ASAP7 at 1105.92 MHz at the slow corner (SS, 0.63 V, 100 C), with about 48,000 standard cells and 17 SRAM macros. We keep it flat because 48,000 cells route in a few hours, and a partition would add budgets, abstract views and flat timing for no gain. The FIR keeps its hierarchy through synthesis so that its structure can be read in the netlist and placed.

The behaviour at the ports (pins, sample formats, the filter and update equations, packets, registers, captures and resets) is defined in *Merganser-OEQ interface* and is not repeated here.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Unit
     - Module
     - Clocks
     - Contents
   * - Reference tap and buffers
     - ``oeq_ref_tap``
     - ``tx``, read side ``core``
     - two tx pipeline stages of 513 bits, the write pointers, eight ``fakeregfile_128x64``, the read muxes
   * - Observation alignment
     - ``oeq_obs_align``
     - ``core``
     - observation input and alignment registers, read pointer, slip monitor, sample window
   * - Two-phase complex FIR
     - ``oeq_fir``
     - ``core``
     - ``TAPS`` taps per phase (2 in this build, chosen from the first synthesis), Booth multipliers, carry-save trees
   * - LMS engine
     - ``oeq_lms``
     - ``core``
     - error and residual, gradient, coefficient update, engine state machine, ``fakeram_32x46``
   * - Capture buffers and packet port
     - ``oeq_capture``
     - ``core``, ``fab``
     - packet decoder and encoder, configuration image, link crossing, eight ``fakeram_256x64``
   * - Rate control with the clock mux
     - ``oeq_rate_ctrl``
     - ``obs_a``, ``obs_b``, ``core``
     - glitch-free rate mux, switch sequencer, core reset and restart

On each ``clk_tx`` cycle the reference tap writes one 64-bit word (two samples) of each channel into that channel's buffer. In the core domain the alignment unit reads the selected channel's buffer a programmed offset behind the write side and builds a five-sample window, with the offset parity already applied. The FIR forms two filter outputs per cycle from the window and the current coefficients. The LMS engine subtracts them from the aligned observation, drives the residual, and updates the coefficients from the residual signs. The capture unit can record 1,024 observation and residual word pairs and returns them on the fabric link. The sample and word formats are those of *Merganser-OEQ interface*, section *Sample formats*.

The transmit bus itself is only retimed. It enters on the west edge, passes two tx registers and leaves on the east edge two cycles later, and the reference buffers are tapped from those two registers.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Wide (ps)
     - Narrow (ps)
     - Shift (ps)
     - Drives
   * - ``obs_a``
     - ``clk_obs_a``
     - 904.2
     - 904.2
     - off
     - rate control, the rate mux
   * - ``obs_b``
     - ``clk_obs_b``
     - 1356.3
     - 1356.3
     - off
     - the rate mux
   * - ``core``
     - generated at ``u_rate_ctrl/u_core_mux/u_or/Y``
     - 904.2 (``obs_a``)
     - 1356.3 (``obs_b``)
     - off
     - observation, FIR, LMS, captures, core side of the link
   * - ``tx``
     - ``clk_tx``
     - 904.2
     - 1356.3
     - off
     - tx pipeline, buffer writes
   * - ``fab``
     - ``clk_fab``
     - 2000
     - 2000
     - off
     - packet port, configuration image
   * - ``scan``
     - ``clk_scan``
     - off
     - off
     - 10000
     - all trees through the test muxes

``tx`` has the rate of ``core`` in each mode but no fixed phase to it. Both converter clocks run in both functional modes, because the rate control and the mux's enable synchronizers need them. Setup uncertainty is 3% of each period (27.2 ps at 904.2 ps, 40.7 ps at 1356.3 ps, 60 ps on ``fab`` and 300 ps on ``scan``) and hold uncertainty is 8 ps. Each mode is timed at SS and FF with a 5% derate on cells and nets, and 10% on the macros because they have only a typical view.

Clock structure
~~~~~~~~~~~~~~~

The rate mux ``u_rate_ctrl/u_core_mux`` is built from two ``ICGx2_ASAP7_75t_L`` gates (``u_icg_a``, ``u_icg_b``, test enable tied low) joined by ``OR2x2_ASAP7_75t_L`` (``u_or``). Each gate's enable is synchronized into its own clock by two flops (``u_en_sync_a*``, ``u_en_sync_b*``), and the two enables are cross-coupled so that a source is enabled only after the other is seen off. Because a gate changes state only while its clock is low, the output never has a pulse shorter than half the faster period (452 ps). The SDC generates ``core`` at ``u_or/Y``.

Each tree root has a test clock mux (``u_test_mux_core`` after the rate mux, ``u_test_mux_tx``, ``u_test_mux_fab``), an inverter and ``AO22x2_ASAP7_75t_L`` that pick ``clk_scan`` when ``scan_mode`` is 1. This mux is not glitch-free, so ``scan_mode`` is static.

Three clock gates (``u_clock_gate``, ``ICGx2_ASAP7_75t_L``) switch off groups that idle for long stretches: the FIR while no channel is enabled, the LMS update path (G, U and the coefficient registers) while not adapting, and the capture write path while no capture runs. Each sits at the top of its subtree so that the subtree can be balanced, takes its enable from a register of the same clock, and has ``scan_en`` as its test enable so that the registers behind it shift.

Modes and constraints
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - SDC
     - ``core`` source
     - Rate mux case
     - ``scan_mode``
     - ``scan_en``
   * - wide
     - ``obs_a``
     - ``u_or/B`` at 0
     - 0
     - 0
   * - narrow
     - ``obs_b``
     - ``u_or/A`` at 0
     - 0
     - 0
   * - shift
     - ``clk_scan`` at each root
     -
     - 1
     - free, with 1 on the scan flops' SE pins
   * - flow (synthesis to route)
     - ``obs_a``
     - ``u_or/B`` at 0
     - free
     - free

The shift SDC must not hold the ``scan_en`` port at 1. That port is also every clock gate's test enable, and OpenSTA passes no rising edge through an ASAP7 clock gate whose test enable is held at 1, so every register behind a gate would lose its clock and its scan path would go untimed. We set the case value on the SE pins of the scan flops instead, which selects their scan input while the gates still pass the clock. The flow's SDC leaves both test inputs free for the same reason, so that shift paths and gated registers are timed and repaired from synthesis on.

Crossings
~~~~~~~~~

Each crossing is bounded with ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``. We use no clock groups, not even between ``obs_a`` and ``obs_b``, because the mux's enable synchronizers sit where both clocks run. For the Gray-coded pointers the bound stays under one period of the faster clock, so that all bits of one pointer value land in the same destination cycle.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - ``tx``
     - ``core``
     - write pointer, 7 bits
     - Gray code, three-stage synchronizer ``u_sync_wp``
   * - ``fab``
     - ``core``
     - request with the configuration image
     - toggle through ``u_sync_req*``, data held until acknowledged
   * - ``core``
     - ``fab``
     - acknowledge
     - toggle through ``u_sync_ack*``
   * - ``core``
     - ``fab``
     - response words
     - asynchronous FIFO of 16 x 64 bits, Gray pointers through ``u_sync_wptr*`` and ``u_sync_rptr*``
   * - ``core``
     - ``obs_a``
     - ``switch_req``, ``switch_rate``
     - three-stage synchronizer
   * - ``obs_a``
     - ``core``
     - ``core_rate``
     - static, changes only while ``core_rst`` is held
   * - ``obs_a``, ``obs_b``
     - each other
     - the mux's source enables
     - two-flop synchronizers inside the mux
   * - any
     - any
     - resets
     - a reset synchronizer in each domain, and the crossing reset of the link

Core pipeline
-------------

Word n is the observation word that the input register samples at core edge n. The table gives the edge at which each stage registers its result for word n.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Edge
     - Work
   * - A0
     - n-4
     - read address a(n) and the read enable of the selected channel only
   * -
     - n-3
     - the buffer samples the address
   * - A1
     - n-2
     - buffer data through a 4:1 mux beside each buffer group and a 2:1 mux at the datapath
   * - A2
     - n-1
     - five-sample window from the words at a(n), a(n)-1 and a(n)-2, truncated to 12 bits and shifted by the offset parity
   * - B
     - n-1
     - coefficients, Booth-encoded, one register copy per phase
   * - F1
     - n
     - partial products and the first carry-save levels
   * - F2
     - n+1
     - remaining carry-save levels and the final adder, two filter outputs
   * - E
     - n+2
     - error against the aligned observation, saturation, residual signs
   * - O
     - n+3
     - ``res_data``, ``res_valid``, and the capture copy of word n with its residual
   * - G
     - n+3
     - gradient of each tap, summed over both phases, from the window delayed three registers
   * - U
     - n+4
     - shift by the channel's step, 18-bit add, saturation, coefficient register

The adaptation loop runs U, B, F1, F2, E, G and back to U, which is 6 registers. An update written at edge n+4 reaches B at n+5 and is used first by word n+6. The limit is 9 cycles, so 3 cycles remain for re-pipelining if placed timing asks for them. The observation passes the input register (n), the alignment register (n+1), E and O, which is 4 cycles against a limit of 8.

Each coefficient feeds both phases' multipliers and its own update. The B register is therefore duplicated per phase and kept from merging. The update is a single 18-bit add and closes in one cycle with room.

Stage budget
~~~~~~~~~~~~

The budget is set in wide mode, where the period is 904.2 ps.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Item
     - ps
   * - Period
     - 904.2
   * - Setup uncertainty, 3%
     - -27.2
   * - ``SDFHx1`` clock to output and setup at SS (77 ps and 23 ps at 40 ps slew and 3 fF)
     - about -100
   * - Skew between launch and capture
     - up to -40
   * - 5% OCV on about 700 ps of data path and on the unshared clock branches
     - about -50
   * - Left for logic and wire
     - about 687
   * - Planned logic per stage
     - about 650

We plan 650 ps and keep the remaining 35 ps for wire load that placement adds beyond the synthesis estimate. F1 and F2 then each hold about half of a 42-row carry-save tree and its final adder.

The buffer read is counted at 240 ps from ``rclk``, which is the 218 ps of the typical view with its 10% derate (an estimate, since no slow view exists). That leaves about 550 ps in A1 for the two muxes and up to 80 um of wire, after setup, skew and derate. The macro clock pins sit on an early branch of the tree (see *Clock trees*), which adds to that room.

Unit interfaces
---------------

The units meet at the signals below. Names are those of the top-level netlist.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Signal
     - From, to
     - Meaning
   * - ``ref_rd_en``, ``ref_rd_channel``, ``ref_rd_addr``
     - align to ref tap
     - A0 registers. Only the selected channel's read enable is asserted.
   * - ``ref_rd_word``
     - ref tap to align
     - combinational mux output during A1, registered by the alignment unit
   * - ``ref_wp_core``
     - ref tap to align
     - write pointer in the core domain, converted from Gray and registered
   * - ``window``
     - align to FIR, LMS
     - sample m (0 oldest, 4 newest) in bits [24m+11:24m] (I) and [24m+23:24m+12] (Q), equal to x(2a-3-p+m), with the offset parity p already applied
   * - ``obs_aligned``, ``obs_aligned_valid``, ``word_base``
     - align to LMS
     - word n at edge n+1 with bp(n)
   * - ``slip``
     - align to LMS
     - registered flag, set by the first out-of-window compare while ``cfg_enable`` is set and kept until the next snap
   * - ``coef``
     - LMS to FIR
     - tap k in [28k+27:28k], I in the low 14 bits, straight from the coefficient registers (acc[17:4])
   * - ``fir_out``
     - FIR to LMS
     - four 32-bit exact sums in units of 2^-12, y(2n) I, y(2n) Q, y(2n+1) I, y(2n+1) Q from the low end
   * - ``fir_enable``
     - LMS to FIR
     - a channel is enabled, the FIR clock gate's enable
   * - ``align_offset``, ``align_channel``, ``align_snap``
     - LMS to align
     - the active channel's offset for the current rate, latched at channel start, and a one-cycle snap pulse
   * - ``cfg_*``
     - capture to LMS
     - the configuration image as held registers, at reset values with enable 0 after a core reset
   * - ``cmd_*``
     - capture to LMS
     - valid and ready handshake. Operations 0 ``COEF_WRITE``, 1 ``COEF_READ``, 2 ``REARM``, 3 ``DRAIN``. ``cmd_done`` pulses with status 0 (done) or 1 (busy).
   * - ``engine_state``, ``engine_slip``, ``store_ready``, ``active_channel``, ``snap_base``
     - LMS to capture
     - status register fields
   * - ``cap_valid``, ``cap_obs``, ``cap_res``
     - LMS to capture
     - a presented residual and its own observation word, at stage O
   * - ``switch_req``, ``switch_rate``
     - capture to rate control
     - level request to restart at the given rate
   * - ``core_rst``, ``core_por_rst``, ``core_rate``
     - rate control to core
     - core reset (pin or restart), core reset from the pin only, and the rate in use

For phase h and tap k the FIR and the LMS gradient take window sample 3 + h - k, so five samples serve up to four taps and no parity select is left in F1. ``cmd_ready`` is low while the store is being zeroed, saved or loaded, so a request waits in the core as *Merganser-OEQ interface* requires.

The flow and the constraints find objects by name, so these names are fixed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Name
     - Object
   * - ``u_rst_sync*``
     - reset synchronizers, three flops with asynchronous clear, kept off the scan chains
   * - ``u_sync*``
     - three-stage synchronizers without reset, each stage feeding only the next
   * - ``u_en_sync_a*``, ``u_en_sync_b*``
     - the rate mux's enable synchronizers, kept off the scan chains
   * - ``u_rate_ctrl`` flops on ``clk_obs_a`` and ``clk_obs_b``
     - rate select and switch sequencer, kept off the scan chains because the converter clocks have no test mux
   * - ``u_clock_gate*``
     - clock gates
   * - ``*tx_stage1_*``, ``*tx_stage2_*``
     - the two tx columns
   * - ``g_channel[c].u_ref_buf``, ``g_capture[b].u_cap_ram``, ``u_lms/u_coef_ram``
     - macro wrappers, each with the macro inside as ``u_macro``

Reference buffers and alignment
-------------------------------

Write side
~~~~~~~~~~

The west write pointer ``wp_west`` advances every tx cycle out of reset, whether or not ``tx_in_valid`` is set, and a word without valid is written as zero. This keeps the distance between the write and read sides fixed, so a programmed offset keeps its meaning. Channels 0 to 3 write the first tx stage at ``wp_west``. Channels 4 to 7 write the second stage at ``wp_east``, a register copy of ``wp_west``, so a word lands at the same address in all eight buffers. With the reset synchronizer's three edges, the word sampled at the k-th edge after ``rst_tx_n`` rises is stored at address (k - 3) mod 128.

The write pointer crosses into the core domain in Gray code through ``u_sync_wp``, and is converted back and registered there as ``ref_wp_core``.

Base pointer
~~~~~~~~~~~~

The A0 register ``a0_ptr`` holds bp(n+4) at edge n and advances every core cycle. A snap sets it to ``ref_wp_core`` minus 1, and A0 then issues the address bp(n) - (D >> 1) for word n. There is one snap after every core reset and after every re-arm, and none at a channel switch. Channel offsets are applied to that one base.

The reason is that ``tx`` and ``core`` have no fixed phase. The same write pointer can be sampled one word apart at two snaps, and one word is two samples, which is the whole span of the two-tap filter of this build. If a channel switch re-snapped, a channel could come back one word off against the coefficients saved for it. With one base, switching away and back gives exactly the old alignment.

The ``SNAP`` register reports the base of the first residual presented after the last snap (``snap_base``), so that a host or a testbench can relate residual words to buffer addresses.

Slip monitor
~~~~~~~~~~~~

In each core cycle the alignment unit computes the distance between ``ref_wp_core`` and ``a0_ptr`` (7 bits, modulo 128, signed) and compares it with the distance recorded at the snap. A difference of more than one word while a channel is enabled sets ``slip``, which stays set until the next snap, and the engine freezes the channel until a ``REARM``. The flag is kept because a frequency error can bring the distance round into the window again, and the buffer words are then a lap old. The window is one word because the synchronized pointer of a healthy link can move by one word against the core, as the tx edges drift across the core's sampling point. A tx reset, a stopped ``clk_tx`` or a frequency error moves it further.

Offsets per rate
~~~~~~~~~~~~~~~~

Each ``OFFSET`` register holds a wide offset and a narrow offset, because the same loop delay in time is a different number of samples at the two rates. For example, 40 ns of loop delay is 88 samples in wide mode (2,211.84 Msample/s) and 59 in narrow mode (1,474.56 Msample/s). The engine latches the offset of the current rate at every channel start, and the restart after a rate switch is a channel start. The 256 samples of a buffer cover about 115 ns in wide mode.

Operation
---------

Coefficient store
~~~~~~~~~~~~~~~~~

The store ``u_coef_ram`` (``fakeram_32x46``) holds one slot per channel and tap, addressed as channel times 4 plus tap. A slot keeps both 18-bit accumulators (I in [17:0], Q in [35:18]) and bits [45:36] are written as zero. The SRAM has no reset, so after ``rst_obs_n`` the engine writes zero to all 32 slots, one per cycle, before it accepts any command. ``store_ready`` then stays set until the next ``rst_obs_n``. The restart of a rate switch does not clear it, since the store carries the saved sets across the switch.

Channel switch
~~~~~~~~~~~~~~

A write of ``CONTROL`` that changes the channel or the enable bit takes effect when the request reaches the core. The engine then does the following:

#. It stops presenting residuals and waits until the updates of the residuals already presented have landed, one cycle after the last one is registered at stage O.
#. It saves the active set, ``TAPS`` slots, to the store.
#. It loads the new channel's ``TAPS`` slots and latches that channel's offset for the current rate.
#. It snaps the base pointer only if no snap has happened since the last core reset or re-arm.
#. It waits ``SETTLE`` + 8 cycles. ``SETTLE`` gives the observation receiver time to settle on the new channel, and the 8 cycles refill the seven registers from A0 to O.
#. It starts adapting.

While this runs the engine is in state 2, and a ``COEF_WRITE`` to the active channel answers busy.

Rate switch
~~~~~~~~~~~

A ``RATE_SWITCH`` request runs as follows, with both converter clocks running:

#. The capture unit sends ``DRAIN`` to the engine, which stops residuals, lets the loop drain, saves the active set and answers done (state 5).
#. The response is pushed into the core-to-fabric FIFO and goes out on ``fab_out``.
#. The capture unit waits until the FIFO is empty and the fabric side has taken its last word, and only then raises ``switch_req`` with ``switch_rate``.
#. The sequencer on ``obs_a`` sees the synchronized request, asserts the restart and sets the rate select. ``core_rst`` asserts at once, and with it both halves of the link crossing.
#. The mux turns off the running source at its own clock and turns on the other once the first is seen off.
#. After a fixed count the sequencer releases the restart, and ``core_rst`` follows three new core edges later.
#. If the configuration image is loaded, the fabric side sends it again and raises ``fab_in_ready`` once the core has acknowledged it.
#. The engine starts the channel of ``CONTROL`` as a channel start, so the base pointer is snapped, the saved set is loaded and the new rate's offset is latched.
#. Adaptation resumes after the settle time, and the residuals match the model bit for bit.

The rate select and the sequencer sit on the converter side and only ``rst_obs_n`` clears them (to wide). A fabric reset therefore leaves the core clock as it was.

Fabric link
~~~~~~~~~~~

The fabric side takes one request at a time. ``fab_in_ready`` falls after the last word of a request and rises only when the last word of its response has been taken. This keeps responses in request order, lets a single toggle handshake carry the request, and guarantees that no response is still in the FIFO when a rate switch restarts the core.

Resets
------

Each reset asserts asynchronously and is released through a three-flop synchronizer in each domain that it clears. The other flops that need a reset take it synchronously from their domain's synchronizer, because no ASAP7 scan flop has an asynchronous reset. The link crossing between ``fab`` and ``core`` has one reset that both halves obey. On the fabric side it is ``fab_rst``, the synchronized ``core_rst``, or ``rst_obs_n`` through a reset synchronizer of its own on ``fab``. On the core side it is ``core_rst`` or the synchronized ``fab_rst``. The host cannot see ``rst_obs_n``, so that direct path stops ``fab_in_ready`` at the first ``fab`` edge after the fall. A restart still reaches the fabric half through the crossing reset alone, which is enough because the link is idle then. The core half holds the crossing down from the start of a switch's drain until the restart, so a ``rst_fab_n`` during the drain cannot release the fabric half into the restart. Because the fabric's end of the link is reset with ``rst_fab_n``, ``fab_in_ready`` and ``fab_out_valid`` are gated by ``fab_rst`` and fall with the reset itself. Until both halves have left the reset, ``fab_in_ready`` stays low and the FIFO is empty. The fabric half keeps the request that it holds, with one flag for a data word still due and one for a request whose response has not begun, and only ``fab_rst`` clears them. After a core reset such a request is sent to the core again behind the resent image, so none is lost or answered twice.

.. list-table::
   :header-rows: 1
   :widths: 18 32 25 25

   * - Reset
     - Clears
     - Keeps
     - Reason
   * - ``rst_obs_n``
     - rate select (to wide), core domain, coefficient store (zeroed after release), both halves of the link crossing
     - tx domain, configuration image
     - The image stays on the fabric side and is sent again, so the host need not rewrite it.
   * - ``rst_tx_n``
     - tx pipeline and write pointers
     - everything else
     - The write addressing restarts, so an adapting channel sees a slip and waits for a re-arm.
   * - ``rst_fab_n``
     - configuration image (to reset values, marked not loaded), both halves of the link crossing
     - core domain, with its engine, coefficients and residuals
     - The rate select is on the converter side, and an image of defaults is not sent to a running core.
   * - core restart
     - core domain, both halves of the link crossing
     - rate select, coefficient store, tx domain, image
     - It only moves the core to the other clock.

Minimum length
~~~~~~~~~~~~~~

A reset must be held until each half that it reaches is cleared and the synchronizers that have no reset of their own have flushed. The deepest chain is ``rst_fab_n`` in narrow mode. The fabric half clears, the crossing reset travels into the core half through three stages, the core half clears, and the toggle and pointer synchronizers back into ``fab`` flush the values of the old core half. We count one extra cycle per three-stage crossing for the unknown phase.

.. list-table::
   :header-rows: 1
   :widths: 60 15 10 15

   * - Step
     - Clock
     - Cycles
     - ns
   * - fabric half clears at the first ``fab`` edge
     - ``fab``
     - 1
     - 2.0
   * - crossing reset reaches the core half
     - ``obs_b``
     - 4
     - 5.4
   * - core half clears
     - ``obs_b``
     - 1
     - 1.4
   * - acknowledge and read pointer synchronizers into ``fab`` flush
     - ``fab``
     - 4
     - 8.0
   * - total
     -
     -
     - 16.8

``rst_obs_n`` from narrow mode is shorter, about 13.6 ns. The select returns to wide at the first ``obs_a`` edge, the mux stops ``obs_b`` and starts ``obs_a`` within about 6.8 ns, and the fabric half sees ``core_rst`` after 4 ``fab`` cycles and clears one later (10 ns). Its synchronizers into the core then flush in 4 core cycles. ``rst_tx_n`` needs one tx cycle and the four core cycles of the pointer synchronizer. We set the minimum at 20 ns for every reset. It covers the 16.8 ns chain without counting the three edges by which each synchronizer delays the release.

Floorplan
---------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Value
   * - Standard cells after synthesis at ``TAPS`` 2 (run r02)
     - 6,529 um2
   * - Macros (8 x 8.36 x 33.6, 8 x 16.72 x 42.0, 6.08 x 11.2 um)
     - 7,933 um2
   * - Core at 52% utilization
     - 27,811 um2
   * - Core at 1.6 to 1, rounded to whole rows and sites
     - 212.112 x 131.76 um (51.75%)
   * - Die, with a 1.08 um margin
     - 214.272 x 133.92 um

The outline is derived from the synthesized cell area (``make outline``), and placement, taps, ties and port buffers then bring the placed utilization to 54.9% (run r04). The capture band sets a floor of about 208 um on the core width (see below), which this outline clears by 4 um.

Pins
~~~~

The ASAP7 technology LEF gives a pitch of 48 nm for M4 and M5 and 64 nm for M6 and M7. M4 and M6 run horizontally and carry the pins of the west and east edges. M5 and M7 run vertically and carry the north and south pins. Each edge alternates its two layers from pin to pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span (um)
     - Pitch (um)
     - Tracks per pin, per layer
   * - west
     - ``tx_in_data``, ``tx_in_valid``, ``clk_tx``, ``rst_tx_n``
     - 515
     - 135
     - 0.26
     - 10.9 (M4), 8.2 (M6)
   * - east
     - ``tx_out_data``, ``tx_out_valid``
     - 513
     - 135
     - 0.26
     - 10.9 (M4), 8.2 (M6)
   * - north
     - residual 65, fabric in 66, fabric out 66, scan 35, ``clk_fab``, ``rst_fab_n``
     - 234
     - 101
     - 0.432
     - 18 (M5), 13.5 (M7)
   * - south
     - observation 49, ``clk_obs_a``, ``clk_obs_b``, ``rst_obs_n``
     - 52
     - 22.5
     - 0.432
     - 18 (M5), 13.5 (M7)

The tx buses run in bit order from south to north on both edges, so bit k enters and leaves at the same height. ``clk_tx`` and ``rst_tx_n`` sit in the middle of the west edge. On the north edge the fabric pins are at the centre, with the residual to their west and the test pins to their east. The observation pins, their two clocks and ``rst_obs_n`` are at the south centre, next to the rate mux.

Placement
~~~~~~~~~

The first tx stage (``tx_stage1_*``, 513 flops) is a column against the west edge and the second stage a column against the east edge, so the bus crosses the core in one full tx cycle. The crossing is on M6 with M7 for jogs, which leaves M2 to M5 to the datapath underneath. The bus takes 513 of the 2,109 M6 tracks over 135 um. A 215 um M6 wire has about 2.6 kohm and 38 fF (0.0119 kohm and 0.176 fF per um in the platform's RC table), about 40 ps of distributed delay, so the full-cycle crossing has ample room.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Macros
     - Placement
   * - ``fakeregfile_128x64`` 0 to 3
     - a 2 by 2 group just inside the west column, pins facing west, written from the first tx stage
   * - ``fakeregfile_128x64`` 4 to 7
     - the mirror of that group inside the east column, pins facing east, written from the second stage
   * - ``fakeram_256x64``
     - a band along the north edge between the tx columns, four mirrored pairs with each pair's pins facing a shared channel, observation buffers 0 to 3 and residual buffers 4 to 7
   * - ``fakeram_32x46``
     - the middle of the core, between the two FIR phases

The FIR fills the middle, phase 0 toward the west and phase 1 toward the east, with the LMS engine and the coefficient registers between them. The packet port and the configuration registers sit at the centre of the band under the fabric pins. The residual register sits under the band, and its wires reach the north pins over the capture buffers, which block only M1 to M4.

Each macro gets a 2 um keep-out, widened to 6 um on its pin side, because all pins are on the left edge in M4 and each macro has 139 to 210 signal pins to escape. A capture pair is therefore 2 x 16.72 + 2 x 6 = 45.4 um wide. Four pairs, three gaps of 4 um, 2 um at each end and the two tx columns of about 5 um need about 208 um, which is the width floor mentioned above. The reference groups are 2 x 33.6 + 4 = 71.2 um tall and fit in the roughly 89 um under the band. Outside the keep-outs about 14,800 um2 remain for standard cells, which the 7,000 um2 fill to about 47%.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Tree
     - Root
     - Sinks
     - Insertion at SS
     - Skew
   * - ``core``
     - ``u_test_mux_core``, grown from the middle of the core
     - about 3,000 flops and 17 macro clock pins
     - 380 ps from the pin through both muxes
     - 80 ps
   * - ``tx``
     - ``u_test_mux_tx``, middle of the west edge
     - the two stage columns, write pointers, 8 write clocks
     - 350 ps
     - 80 ps
   * - ``fab``
     - ``u_test_mux_fab``, north centre
     - packet port and the fabric half of the link
     -
     - 80 ps

The 17 macro clock pins of ``core`` (8 buffer reads, 8 captures, the store) are taken off the tree before clock tree synthesis and hung on an early branch afterwards. The macros need 50 ps of hold on every input (typical view, an estimate), and a macro clock that arrives early meets it by skew instead of by thousands of hold buffers. The ``tx`` tree spans the whole core, and its west and east stage columns are balanced to each other. The tx insertion of 350 ps matches the neighbours' flops on the bus. Each tree gets a delay at its root, sized after clock tree synthesis, to reach its target. The last delay cell of a root takes the size and Vt that bring the placement estimate nearest its goal, and the closure stage swaps the Vt of the root delay cells on the routed wires until the mean is within 5 ps of the target. The tolerance is 5 ps because the neighbours' flops on the buses run at the same insertion and the bus interfaces carry 8 ps of hold uncertainty, of which this block takes 5 ps and the neighbour 3 ps. The same swaps on the macro branch's root keep the macros' lead. The ``core`` target is met halfway between the wide and narrow means, which differ only above the rate mux. Skew is counted over registers.

In shift all three trees run from ``clk_scan``. The core tree then lacks the rate mux, and the trees have different targets, so the branches of ``clk_scan`` to the three test muxes are padded until all registers are within 80 ps of each other.

Scan
----

Each flop is a scan flop (``SDFH``) except the reset synchronizers, the rate mux's enable synchronizers and the converter-side flops of the rate control (rate select, sequencer and their synchronizers). Those run on ``obs_a`` or ``obs_b``, which have no test mux, and so have no clock in shift. There are 16 chains on ``scan_in`` and ``scan_out``, and each chain stays inside one tree. With 5,140 scan flops (run r04) a chain holds about 320 flops. The chains are stitched after placement, and ``scan_out`` is driven low until then.

Power
-----

The grid has M1 and M2 rails on the cell rows, M5 straps over the macros to meet their M4 supply pins, M6 and M7 straps at a pitch that leaves M6 to the bus, and M8 and M9 straps, with the block's supply pins on M9. Signals stop at M7.

The coefficient store is only 6 um wide, so the core's M5 straps at 5.4 um crossed it once per net, and its ground dropped 3.6% in the sign-off analysis of run r09. It gets its own M5 and M6 straps at 2.16 um and M7 straps at 4.32 um, joined to M8. The same straps over every macro took too many tracks from the capture data nets, which then overflowed the middle capture channel at global route (run r10).

The static drop limit is 3% of 0.63 V, 18.9 mV on each rail. The macros draw 8 x 4 + 8 x 3 + 1 = 57 mW. We estimate the standard cells from their switched capacitance at 1105.92 MHz and 0.63 V, with the layer capacitance of the platform's RC table and the ``SDFHx1`` clock pin (0.46 fF).

.. list-table::
   :header-rows: 1
   :widths: 52 18 12 18

   * - Part
     - Capacitance
     - Activity
     - Power (mW)
   * - clock pins of about 4,400 registers, tree wire and buffers
     - 5 pF
     - 1
     - 2.2
   * - logic nets, 48,000 at about 2 fF
     - 96 pF
     - 0.15
     - 6.3
   * - tx bus, 513 x 215 um of M6
     - 20 pF
     - 0.25
     - 2.2
   * - cell internal power, taken equal to the net switching
     -
     -
     - 10.7
   * - leakage at SS
     -
     -
     - about 1
   * - standard cells, rounded up for glitching in the Booth arrays
     -
     -
     - 30

The block then draws about 87 mW, or 138 mA at 0.63 V. We give half of the 18.9 mV to the rails and vias below M5 and half to the straps above. The capture band is the densest load, 32 mW over about 8,000 um2, and sets the M5 strap pitch over the macros. The sign-off drop analysis uses the power of the testbench's workload run, which replaces this estimate.

Cells, threshold voltages and sizes
-----------------------------------

Flops are LVT, because an SLVT flop's shorter clock-to-output would cost hold margin at FF. The clock buffers are SLVT. With LVT buffers the core tree alone, behind the rate mux, the test mux and the clock gates, came to 386 ps before routing and 401 ps routed, over its 380 ps target with no root delay left to trim (run r09). SLVT buffers leave room for a root delay, so the tree can be padded to its target. Logic is LVT by default, RVT where slack allows, and SLVT only on the critical stages, at most 28% of all cells.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Plan
   * - Standard cells
     - 53,153 after synthesis, 27,043 in the FIR (``TAPS`` 2)
   * - SLVT share
     - at most 28%
   * - Macros
     - 17, 7,933 um2
   * - Utilization
     - 52%
   * - Outline
     - die 214.272 x 133.92 um, 1.6 to 1
   * - Signal layers
     - M2 to M7
   * - Scan
     - 16 chains, about 320 flops each

Sizes chosen from the first synthesis
-------------------------------------

``TAPS`` may lie between 2 and 4, and is set to the count that comes nearest the 48,000-cell estimate. The first synthesis gave 63,839 cells at 3 taps (58,695 without buffers and ties) and 53,153 at 2 taps (48,574), so this build has 2 taps per phase (run r02). The FIR keeps a fixed part of about 10,000 cells (window, Booth registers, final adders and output registers), so one tap costs about 8,500 cells. The outline above follows from the 2-tap area.

Closure and a repeatable build
------------------------------

The flow ends in one closure stage on the wires of the last reroute (``flow/closure.sh``). Every change that it makes is a Vt swap, which keeps each cell's footprint and pins, so no wire changes after the reroute and the extraction that the stage times is the one that sign-off reads. The stage first trims the insertion delay of ``core`` and ``tx`` (see *Clock trees*), then repairs hold at FF and setup at SS in every mode, for up to three rounds, and last times every mode at both corners again.

Each session of the stage times one mode at one corner, set up as sign-off sets up its own: that corner's libraries alone, the extraction read before the mode's constraints, and every clock propagated. With both corners in one session the generated ``core`` clock's latency mixes the corners, and ``at_mean_arrival`` picks the register that suits both corners instead of the one nearest the mean at this corner. With the constraints read before the parasitics it picks its register on estimated wires.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Reason
   * - Sign-off floor, setup at SS
     - +10 ps
     - in every mode
   * - Sign-off floor, hold at FF
     - +5 ps
     - in every mode
   * - Flow and sign-off difference
     - at most 3 ps
     - on the worst 20 setup and hold endpoints of each mode and corner, held by ``make correlation``; measured under 0.05 ps on r17's database (run r18) and on the release run (r19)
   * - Closure target, setup at SS
     - +15 ps
     - the floor, the 3 ps difference and 2 ps for the rounding of Vt steps
   * - Closure target, hold at FF
     - +10 ps
     - the same

The build repeats: two builds of one commit give the same DEF after every stage. This holds at 8 threads (``-threads 8`` and ``set_thread_count 8``), with the tools of this machine (OpenROAD 26Q2, Yosys 0.69+post with its ABC, KLayout 0.30.8) and the ASAP7 platform of the flow scripts as installed. Two things make it so. Each net that the flow makes with ``insert_buffer`` has its loads connected again in name order, because ``insert_buffer`` takes its load pins as a set ordered by address. Every OpenROAD stage runs with address randomization off (``setarch -R``), because the tools keep other sets by address too (the clock tree builder's own delay buffers, the resizer's buffers), and with random addresses two runs of one stage could connect or place differently: r14 and r15 connected the two loads of ``clk_core_delay_1`` in the other order, and a clock tree repair placed one hold buffer in the other orientation.

RTL freeze
----------

The RTL is frozen at commit ``9cad77a``, the last change to ``rtl/``. It is the design of run r09, the first that was routed, filled, streamed to GDS and run through every sign-off check in all three modes. From here on an RTL change needs a reason from a sign-off or flow report, a review finding or a failing test, and the run record that follows it names that reason.

Release 1.1 ECO
---------------

Release 1.1 changes the fabric link's resets (*Merganser-OEQ interface*, section *Resets*) and makes the slip monitor keep a slip until the next snap (section *Slip monitor*), by one functional ECO on release 1.0's final database, so the frozen RTL, constraints and flow stay as they are and ``make`` rebuilds 1.0 unchanged. The change is a set of patches in ``eco/`` that ``make eco-src`` applies to a copy, and the copy is synthesized with 1.0's settings. ``make eco-cones`` then compares every register input and output of the copy's netlist with 1.0's. The two syntheses map unchanged logic differently, so the comparison is by simulated values, and cones that differ only in structure are proved equal in Yosys. The result is the cone that the patch must build:

.. list-table::
   :header-rows: 1

   * - Part of the cone
     - Count
   * - registers and outputs whose logic changes
     - 107 (4 new registers, 101 registers of 1.0, 2 outputs)
   * - gates of the new logic, synthesis buffers included
     - 683 (105 of them buffers)
   * - new registers
     - 4 (``u_capture.u_rst_sync_obs.stages[2:0]``, ``u_capture.u_decoder.replay``)
   * - tie cells for the new logic's constants
     - 4
   * - cells of 1.0 left without loads and taken out
     - 442 (421 gates, 15 hold buffers and 6 placement buffers of the old cones)
   * - nets routed again (every net whose pins change, and every new one)
     - 1,047
   * - nets of 1.0 whose wires cover a pin of a new cell, as placed
     - 596

The slip monitor's new flag alone brings 172 of the gates. Synthesis of the patched copy maps the pointer compare anew, so no net of 1.0 matches its output, and the cone reaches back to the pointer registers.

``eco/eco_reroute.tcl`` routes the patch in the patched database. The touched nets get an incremental global route. A held wire on M1 or M2 over a pin of a new cell (or within 18 nm of it) would leave the router no way onto that pin, so those nets of 1.0 lose their wires too, and they keep their global route of release 1.0, so that they are routed along their old paths. One detailed route then routes every net without wires and repairs the violations that the new wires cause, and it ends at its pass 20, since a marker that it cannot clear by then it has held for dozens of passes (r31, r32). Where it repairs, it can move wires of nets of 1.0 next to the new ones, and how many it moves does not follow from the cone. ``eco/eco_repair.tcl`` then takes the wires off every net at a marker that the route left, and off every other signal net with a wire on the marker's layer or a routing layer next to it within 1 um of the marker, in a session of its own, and routes them again along their guides (a second and third round widen the reach to 2 and 3 um if markers are left). Where a marker lies against a macro's edge, the router has run a net along the first track beside the macro, off which no via within the macro's span keeps the spacing to the macro's obstruction, and release 1.0's route used none of those tracks. For the repair's routes that edge is blocked outside the macro, on the marker's layer by a strip of minimum width and on a layer next to it that runs along the edge by a strip one pitch wide, and the strips are taken out before the database is saved (r33). A router in a new session can stop at a pin of a net that the ECO did not touch, finding no access point among the wires around it (DRT-1231), so ``eco/eco_repair.sh`` routes that pin's net again too and starts the session anew. The closure stage starts from the repaired database.

The ECO's own sign-off goals follow from this table: at most 691 cells added (683, 4 and 4), at most 442 removed and none of 1.0's cells moved. Of the nets rerouted, the 1,047 touched nets and the 596 nets of 1.0 over new pins follow from the cone and the placement, 1,643 in all. The goal is that derived bound, 1,643 nets rerouted. The detailed route and the repair stage also move nets of 1.0 beside the new wires, which neither the cone nor the placement gives, so the routed layout exceeds the goal: run 14 rerouted 2,554 nets, 911 of them nets of 1.0 that the router moved (r33). That excess is a miss and stands in ``signoff/pending`` with its figure, so release 1.1 is not signed off while it stands. The closure stage after the patch swaps Vt only, so it adds to none of these. Every other limit is the specification's, as for 1.0, with 1.0's closure margins as the ECO's targets: setup at least +15 ps at SS and hold at least +10 ps at FF in every mode, insertion within 5 ps of 380 ps (core) and 350 ps (tx), skew under 80 ps and IR drop under 3% per rail.
