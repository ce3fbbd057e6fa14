Merganser-OEQ interface
=======================

This document gives everything that can be seen at the ports of ``merganser_oeq``: the pins, the timing relation between the streams, the packet protocol on the fabric link, the registers, the capture word formats and the behaviour of every reset. It is written so that the block can be verified from it alone. All fields are little-endian bit ranges, and every number is decimal unless it has a ``0x`` prefix.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_obs_a``
     - in
     - 1
     -
     - south
     - converter clock for wide mode, 1105.92 MHz
   * - ``clk_obs_b``
     - in
     - 1
     -
     - south
     - converter clock for narrow mode, 737.28 MHz
   * - ``clk_tx``
     - in
     - 1
     -
     - west
     - transmit clock, same rate as ``core``, any phase
   * - ``clk_fab``
     - in
     - 1
     -
     - north
     - fabric clock, 500 MHz
   * - ``clk_scan``
     - in
     - 1
     -
     - north
     - scan shift clock, 100 MHz
   * - ``rst_obs_n``
     - in
     - 1
     - async
     - south
     - resets the rate control and the core domain
   * - ``rst_tx_n``
     - in
     - 1
     - async
     - west
     - resets the tx domain
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - north
     - resets the fabric side
   * - ``obs_data``
     - in
     - 48
     - ``core``
     - south
     - observation word, two complex samples
   * - ``obs_valid``
     - in
     - 1
     - ``core``
     - south
     - observation word is valid
   * - ``tx_in_data``
     - in
     - 512
     - ``tx``
     - west
     - transmit bus, 64 bits per channel
   * - ``tx_in_valid``
     - in
     - 1
     - ``tx``
     - west
     - transmit word is valid
   * - ``tx_out_data``
     - out
     - 512
     - ``tx``
     - east
     - transmit bus, two cycles after ``tx_in_data``
   * - ``tx_out_valid``
     - out
     - 1
     - ``tx``
     - east
     - ``tx_in_valid`` two cycles later
   * - ``res_data``
     - out
     - 64
     - ``core``
     - north
     - residual word, two complex samples
   * - ``res_valid``
     - out
     - 1
     - ``core``
     - north
     - residual word is valid
   * - ``fab_in_data``
     - in
     - 64
     - ``fab``
     - north
     - request word
   * - ``fab_in_valid``
     - in
     - 1
     - ``fab``
     - north
     - request word is offered
   * - ``fab_in_ready``
     - out
     - 1
     - ``fab``
     - north
     - block takes the request word
   * - ``fab_out_data``
     - out
     - 64
     - ``fab``
     - north
     - response word
   * - ``fab_out_valid``
     - out
     - 1
     - ``fab``
     - north
     - response word is offered
   * - ``fab_out_ready``
     - in
     - 1
     - ``fab``
     - north
     - fabric takes the response word
   * - ``scan_mode``
     - in
     - 1
     - static
     - north
     - test mode: every clock tree runs from ``clk_scan``
   * - ``scan_en``
     - in
     - 1
     - ``scan``
     - north
     - shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - ``scan``
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan``
     - north
     - scan chain outputs, driven low until the chains are stitched

Every port is sampled or launched on the rising edge of its clock. ``scan_mode`` and ``scan_en`` must be 0 in functional operation.

Sample formats
--------------

A complex sample is a pair of two's-complement numbers, I in the low half and Q in the high half. A word carries two samples, the earlier one in the low half.

.. list-table::
   :header-rows: 1

   * - Word
     - Sample 0 (earlier)
     - Sample 1 (later)
     - Component width
   * - transmit channel slice ``tx_in_data[64c+63:64c]``
     - I ``[15:0]``, Q ``[31:16]``
     - I ``[47:32]``, Q ``[63:48]``
     - 16 bits
   * - observation ``obs_data``
     - I ``[11:0]``, Q ``[23:12]``
     - I ``[35:24]``, Q ``[47:36]``
     - 12 bits
   * - residual ``res_data``
     - I ``[15:0]``, Q ``[31:16]``
     - I ``[47:32]``, Q ``[63:48]``
     - 16 bits, 4 fractional bits

The equalizer uses the upper 12 bits of each transmit component (``x = t[15:4]``, the value truncated toward minus infinity).

Transmit path
-------------

``tx_out_data`` and ``tx_out_valid`` are ``tx_in_data`` and ``tx_in_valid`` delayed by exactly two ``clk_tx`` cycles. A word sampled at edge k passes two registers and is driven after edge k+1, so the next block samples it at edge k+2. Both outputs are 0 from the first ``clk_tx`` edge after ``rst_tx_n`` falls until the tx domain leaves reset.

Every ``clk_tx`` cycle out of reset writes one word into each channel's reference buffer, whether or not ``tx_in_valid`` is set. A word sampled without valid is stored as zero. The buffers hold 128 words, so the last 256 samples of every channel. Addressing is fixed by the reset: the word sampled at the k-th rising edge of ``clk_tx`` after ``rst_tx_n`` rises (k of 4 or more, with the rise at least 100 ps away from an edge) is stored at address (k - 3) mod 128 in every channel's buffer. Nothing is written while the tx domain is in reset, which it leaves at the third edge after the rise, so the first edge out of reset is edge 4 and it writes zero at address 0. Every other address keeps the word it held before the reset until the new write pointer reaches it. Channels 0 to 3 are written from the first pipeline stage and channels 4 to 7 from the second, one cycle later, so a word lands at the same address in every buffer.

Core stream
-----------

``core`` runs from ``clk_obs_a`` in wide mode and from ``clk_obs_b`` in narrow mode. The observation word sampled at core edge n is word n. Its residual is driven on ``res_data`` after core edge n+3, with ``res_valid`` set, when all of these hold:

- ``obs_valid`` was 1 with word n,
- a channel is enabled and its engine is in the adapting or frozen state (see below) when word n reaches the error stage.

Otherwise ``res_valid`` is 0 and ``res_data`` is 0.

Alignment
~~~~~~~~~

The base pointer ``bp`` is a 7-bit word address that advances by one every core cycle. It is set once after every core reset (``rst_obs_n`` or the restart of a rate switch) and after every re-arm, from the tx write pointer as seen through its synchronizer, and never at a channel switch. The ``SNAP`` register gives ``bp`` for the first residual presented after the last snap, so ``bp(n) = SNAP + (n - n0) mod 128``, where n0 is the word of that first residual. Note that the same write pointer can be sampled one word apart at two snaps, because ``tx`` and ``core`` have no fixed phase. Keeping one base for all channels means that a channel switch never moves the alignment.

For channel c at offset D samples (the ``OFFSET`` register of the current rate) and ``p = D mod 2``, word n reads the reference word at address ``a(n) = bp(n) - (D >> 1)`` mod 128 together with the two words before it. Writing ``x(2a+s)`` for sample s of the word at address a, the filter output for sample ``2n + h`` (h = 0, 1) is

.. math::

   y(2n + h) = \sum_{k=0}^{T-1} w_k \, x(2a(n) + h - p - k)

where T is the number of taps (``TAPS``, 2 in this build), ``w_k`` is the complex coefficient of tap k and the product is the full complex product. D must lie between 4 and 240. An offset outside that range reads words that are not yet written or already overwritten, and the output is undefined but the block keeps running.

Residual
~~~~~~~~

Coefficients are held as 18-bit accumulators per component, ``acc[17:0]``. The filter uses ``w = acc[17:4]``, a 14-bit two's-complement value in units of 2^-12. The residual components are

.. math::

   r_I = \mathrm{sat}_{16}\left( 16 \, o_I - \lfloor y_I / 256 \rfloor \right), \qquad r_Q = \mathrm{sat}_{16}\left( 16 \, o_Q - \lfloor y_Q / 256 \rfloor \right)

where o is the observation sample, y is the exact filter sum in units of 2^-12 (as the products of the integer values give it) and sat16 clamps to the range -32768 to 32767.

Adaptation
~~~~~~~~~~

The sign of a residual component is -1 when its bit 15 is set and +1 otherwise (so zero counts as positive). For each tap k, word n gives the gradient

.. math::

   G_k(n) = \sum_{h=0}^{1} \left( s_I x_I + s_Q x_Q \right) + j \left( s_Q x_I - s_I x_Q \right)

with ``s`` the signs of the residual of sample ``2n + h`` and ``x = x(2a(n) + h - p - k)``. Each accumulator component is then updated as ``acc = sat18(acc + (G >>> step))``, where ``>>>`` is an arithmetic shift, step is the channel's ``STEP`` field and sat18 clamps to -131072 to 131071.

Word n updates the coefficients when its residual is presented (``res_valid`` set), ``CONTROL.adapt`` is 1 and the engine is adapting. The update from word n is seen first by word n+6, so word m uses the coefficients after the updates of every word up to m-6 and of none after.

Engine states
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Residuals
     - Updates
   * - 0
     - idle (no channel enabled)
     - no
     - no
   * - 1
     - init (zeroing the coefficient store after ``rst_obs_n``)
     - no
     - no
   * - 2
     - save, load or settle (a channel is starting)
     - no
     - no
   * - 3
     - adapting
     - yes
     - when ``CONTROL.adapt`` is 1
   * - 4
     - frozen (slip seen, waiting for a re-arm)
     - yes
     - no
   * - 5
     - draining before a rate switch
     - no
     - no

A channel start loads the channel's coefficient set from the store, settles and then starts adapting. A switch to another channel, or disabling the channel, first stops the residuals, waits until the updates of every residual already presented have landed, and saves the active set to the store. The saved set is therefore the set after the update of the last residual presented.

A start is counted from the core edge at which the core side takes the command that causes it, called the taking edge c. That is the edge at which the core side applies the configuration image that came with a request (a ``CONTROL`` write that enables a channel or changes it, or a ``REARM``), or the image that the fabric side resends after a core reset or a rate switch. From there the engine takes these steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - the engine sees the command
     - 1
   * - drain and save, only when a channel was already enabled (always for a ``REARM``)
     - 2 + ``TAPS``
   * - load
     - ``TAPS`` + 2
   * - settle
     - ``SETTLE`` + 8

The first word that can carry a residual is therefore word c + ``SETTLE`` + ``TAPS`` + 10 for a start from idle, and word c + ``SETTLE`` + 2 ``TAPS`` + 12 after a save. If that word had no ``obs_valid``, the first residual is that of the next word that had it. With ``TAPS`` = 2, ``res_valid`` first rises after core edge c + ``SETTLE`` + 15, or c + ``SETTLE`` + 19 after a save. For example, a ``CONTROL`` write that enables a channel from idle with ``SETTLE`` = 16 and taking edge 1000 gives the first residual for word 1028, driven after edge 1031. The count is the same at both rates, and the offset and the snap of ``bp`` do not change it. When a channel was already enabled, the last word that can carry a residual before the save is word c - 1.

The taking edge is not seen at a port. The fabric side hands a request to the core side at the second fab edge after the one that takes the request's last word, and the core side takes it at the sixth core edge after that hand-over (three synchronizer stages and three cycles of its own). The taking edge thus comes 2 fab cycles plus 5 to 6 core cycles after the last request word is taken, and a synchronizer that resolves late in silicon can add one more core cycle. A request that meets a drain, a save, a load or the zeroing of the store waits, and is taken at the second core edge after the one that ends that access. After ``rst_obs_n`` rises (at least 100 ps away from an edge of ``clk_obs_a``), nothing is taken before the 49th rising edge of ``clk_obs_a``, and a resent image is taken at exactly that edge. After a rate switch the resent image is handed over inside the block, so only ``fab_in_ready`` shows when it was taken. The crossing back to the fabric side gives these ranges:

.. list-table::
   :header-rows: 1

   * - Port event
     - After the taking edge
   * - first offer of the response header (``fab_out_valid`` rises) to a ``REG_WRITE``, ``REG_READ``, ``CAPTURE_START`` or ``CAPTURE_READ``, or to any request that gets status 2 or 3
     - 1 core cycle plus 3 to 4 fab cycles
   * - first offer of the response header to a ``COEF_WRITE`` or ``REARM``
     - 3 core cycles plus 3 to 4 fab cycles
   * - first offer of the response header to a ``COEF_READ``
     - 5 core cycles plus 3 to 4 fab cycles
   * - ``fab_in_ready`` rises after a resent image
     - 1 core cycle plus 3 to 4 fab cycles

In a simulation without delays every synchronizer takes a change at the first edge after it, which fixes each of these ranges to one edge.

Slip monitor
~~~~~~~~~~~~

Every core cycle the distance between the synchronized write pointer and ``bp`` is compared with the distance at the snap. If the two differ by more than one word (a tx reset, a stopped ``clk_tx``, or a frequency error), adaptation stops, the engine goes to the frozen state and ``STATUS.slip`` is set. Both stay until a ``REARM`` request, which saves the frozen set, snaps ``bp`` again and restarts the channel (load, settle, adapt), so adaptation goes on from the frozen coefficients. Residuals keep flowing while frozen, computed with the frozen coefficients. The monitor runs whenever a channel is enabled, except between a ``REARM`` and its new snap, and a channel switch made while ``STATUS.slip`` is set ends in the frozen state, as for a slip seen during a start: the first word that can carry a residual still updates, and the engine is frozen from the next word on. The engine is frozen from a word that comes after the write pointer has drifted by more than one word from where it stood at the snap, and at most 5 core cycles after it has drifted by two words (6 where the pointer synchronizer resolves late). A ``REARM`` with no channel enabled answers with status 0, clears ``STATUS.slip`` and makes the next channel start snap ``bp``.

Fabric link
-----------

Both directions use valid and ready. A word moves on a rising ``clk_fab`` edge where valid and ready are both 1. The block holds ``fab_out_data`` stable and ``fab_out_valid`` high until the word is taken, and expects the same of the fabric.

The block handles one request packet at a time. ``fab_in_ready`` falls after the last word of a request and rises again only when the last word of its response has been taken, at the first ``clk_fab`` edge after the one that takes that word (a ``RATE_SWITCH`` is the exception, see Requests that meet). Responses therefore come back in request order and never interleave. ``fab_in_ready`` is also 0 while either side of the link crossing is in reset, until the configuration image has been sent to the core again and a request kept across the reset has been carried on (see Resets). A rise of ``fab_in_ready`` while a response is still incomplete means that a reset has cut that response.

Requests
~~~~~~~~

A request is a header word, followed by one data word for the two write requests. The header holds the opcode in ``[63:56]`` and a tag in ``[55:48]``, which the response returns.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Request
     - Words
     - Header fields
     - Data word
   * - ``0x01``
     - ``REG_WRITE``
     - 2
     - register address ``[39:32]``
     - value ``[31:0]``
   * - ``0x02``
     - ``REG_READ``
     - 1
     - register address ``[39:32]``
     -
   * - ``0x03``
     - ``COEF_WRITE``
     - 2
     - slot ``[36:32]`` (channel times 4 plus tap)
     - I accumulator ``[17:0]``, Q accumulator ``[35:18]``
   * - ``0x04``
     - ``COEF_READ``
     - 1
     - slot ``[36:32]``
     -
   * - ``0x05``
     - ``CAPTURE_START``
     - 1
     -
     -
   * - ``0x06``
     - ``CAPTURE_READ``
     - 1
     - buffer ``[34:32]``, start address ``[23:16]``, count ``[8:0]``
     -
   * - ``0x07``
     - ``RATE_SWITCH``
     - 1
     - rate ``[32]`` (0 wide, 1 narrow)
     -
   * - ``0x08``
     - ``REARM``
     - 1
     -
     -

Any other opcode is a one-word request that gets a response with status 2. Header bits not named above are ignored.

Responses
~~~~~~~~~

Every request gets exactly one response unless ``rst_fab_n`` drops it, and a reset can cut a response short (see Resets). A response is a header with the opcode in ``[63:56]``, the tag in ``[55:48]``, a status in ``[47:40]`` and the number of data words that follow in ``[15:0]``. The other bits are 0.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - busy: the request would meet an access in progress, and nothing was changed
   * - 2
     - unknown opcode or register address
   * - 3
     - argument out of range

Where two statuses apply, the lower number is returned (a ``CAPTURE_READ`` that is out of range during a capture gets status 1). Only a successful ``REG_READ`` (one word, value in ``[31:0]``), ``COEF_READ`` (one word, accumulators as in ``COEF_WRITE``) and ``CAPTURE_READ`` (count words) carry data. Bits of a data word above its fields are 0. A failed request carries none.

Registers
---------

The configuration registers form the configuration image. The image is kept on the fabric side. Once loaded, it is sent to the core with every request and again after every core reset. It returns to its reset values on ``rst_fab_n`` and is then marked not loaded, so it is not sent again after a core reset until the host writes a register. While it is not loaded, no request carries it to the core. Only a ``REG_WRITE`` of a configuration register that succeeds loads it, with every other register at its reset value. Status registers are read from the core.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``CONTROL``
     - RW
     - 0
     - ``[0]`` enable, ``[3:1]`` channel, ``[4]`` adapt
   * - ``0x01``
     - ``SETTLE``
     - RW
     - 16
     - ``[7:0]`` settle cycles
   * - ``0x02``
     - ``STEP``
     - RW
     - ``0x88888888``
     - step shift of channel c in ``[4c+3:4c]``
   * - ``0x10`` to ``0x17``
     - ``OFFSET`` of channel 0 to 7
     - RW
     - ``0x0808``
     - ``[7:0]`` offset D in wide mode, ``[15:8]`` offset D in narrow mode
   * - ``0x20``
     - ``STATUS``
     - RO
     -
     - ``[2:0]`` engine state, ``[3]`` slip, ``[4]`` capture running, ``[5]`` capture done, ``[6]`` rate (1 narrow), ``[7]`` coefficient store initialized, ``[10:8]`` active channel (while idle, the last channel started, or 0 after a core reset)
   * - ``0x21``
     - ``SNAP``
     - RO
     -
     - ``[6:0]`` base pointer of the first residual after the last snap. Before that residual, ``SNAP`` keeps its earlier value (0 after a core reset).

Unused bits read as 0 and are ignored on write. A write to a read-only or unknown address, or a read of an unknown address, gets status 2. A write of ``CONTROL`` takes effect in the core at the request's taking edge (see Engine states), before its response is sent: a new channel, or a change of the enable bit, starts the switch described under Engine states. A change of ``CONTROL.adapt`` applies from the update of word c - 1, with or without a stop, and a change of ``STEP`` from the update of word c - 2, where c is the request's taking edge. Changes of ``OFFSET`` and ``SETTLE`` apply at the next channel start.

Coefficient store
-----------------

After ``rst_obs_n`` the core writes zero to all 32 slots before it accepts any request (engine state 1). The store keeps its contents through the restart of a rate switch. A slot is addressed by channel and tap (channel times 4 plus tap), and taps at or above ``TAPS`` are stored but never used.

Captures
--------

``CAPTURE_START`` clears ``STATUS.capture done``, sets ``STATUS.capture running`` and answers at once. From then on, each residual presented is also written, with its own observation word, into the capture buffers: entry i (0 to 1023) goes to address ``i mod 256`` of observation buffer ``i / 256`` (buffers 0 to 3) and of residual buffer ``4 + i / 256`` (buffers 4 to 7). Entry 0 is the first residual driven after the taking edge c of the ``CAPTURE_START``, that of word c - 3 or of a later word. After entry 1023 the capture stops and sets ``STATUS.capture done``.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Word
   * - 0 to 3
     - ``[47:0]`` the observation word of the residual, ``[63:48]`` zero
   * - 4 to 7
     - ``[63:0]`` the residual word as driven on ``res_data``

``CAPTURE_READ`` returns count words from the buffer, starting at the start address. Count must lie between 1 and 256 and start plus count must not exceed 256, or the status is 3.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``CAPTURE_READ`` while a capture runs
     - status 1, no data; the capture goes on
   * - ``CAPTURE_START`` while a capture runs
     - status 1; the running capture goes on
   * - ``COEF_WRITE`` to a slot of the channel that is active (engine state 2, 3 or 4)
     - status 1, the store is unchanged
   * - ``COEF_READ`` of a slot of the active channel
     - the value saved at its last save or write, not the live register
   * - any request while the store is being initialized, saved or loaded
     - waits in the core until that finishes, then runs
   * - ``REG_WRITE`` of ``CONTROL`` during a capture
     - carried out; the capture goes on, and stores only the residuals presented
   * - ``RATE_SWITCH``
     - the engine drains and saves, the response is sent, and the core restarts once that response has left the block; ``fab_in_ready`` stays 0 until the restart has finished and the image has been sent again
   * - ``RATE_SWITCH`` to the rate already in use
     - the same, including the restart
   * - ``fab_out_ready`` held low
     - the response waits in the block; ``fab_in_ready`` stays 0 until it has gone
   * - ``fab_in_valid`` while ``fab_in_ready`` is 0
     - the word is not taken and must be held

Rate switch
-----------

A ``RATE_SWITCH`` request drains and saves as for a channel switch. The response is then sent and, once it has been taken by the fabric, the core domain is held in reset, the running converter clock is stopped at the clock mux, the other one is started once the first is seen stopped, and the core leaves reset a fixed number of new core cycles later. The fabric side then sends the image again if it is loaded, the core snaps ``bp`` and restarts the channel of ``CONTROL`` from its saved set with the offsets of the new rate. The core clock has no high or low pulse shorter than half the period of ``clk_obs_a`` (452 ps) during the switch. The rate select sits on the converter side and only ``rst_obs_n`` clears it (to wide).

Resets
------

Each reset asserts asynchronously and is released through a synchronizer in each domain that it clears. The clocks must run while a reset is asserted. Each reset must be held low for at least 20 ns. The longest chain that a reset clears is that of ``rst_fab_n`` at the narrow rate, where the fabric half of the link crossing clears, the crossing reset reaches the core half, the core half clears and the synchronizers back into the fabric side flush, 16.8 ns in all. ``rst_obs_n`` reaches the fabric side at once through a synchronizer of its own, which lets go at the third ``clk_fab`` edge after the rise. It must be held until the crossing reset has also reached the fabric side, which takes at most five fab and five core cycles (16.8 ns at the narrow rate), so that the fabric side stays stopped from the fall until the whole crossing has left reset. 20 ns covers both.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_obs_n``
     - rate select (back to wide), core domain, coefficient store (zeroed after release), both halves of the link crossing
     - tx domain, the configuration image, the request held on the fabric side
   * - ``rst_tx_n``
     - tx pipeline and write pointers (``tx_out_*`` low)
     - everything else; an adapting channel sees a slip
   * - ``rst_fab_n``
     - configuration image (to reset values, not loaded), both halves of the link crossing, the request held on the fabric side
     - core domain: the engine, the coefficients and the residual stream go on unchanged, except that a rate switch whose drain has begun still completes
   * - core restart (rate switch)
     - core domain (the capture status bits too), both halves of the link crossing
     - rate select, coefficient store, tx domain, the configuration image

``rst_tx_n`` does not move ``bp``, so until the next snap word n goes on reading address a(n) and the two addresses before it, and gets whatever the buffer holds there: the word from before the reset where the new write pointer has not yet arrived, and the new word where it has. Where a write to one of these addresses lands less than 7 core cycles before core edge n, or up to 4 cycles after it, the residual of word n is undefined. The updates of the words before the freeze use the words read in this way.

Fabric link at a reset
~~~~~~~~~~~~~~~~~~~~~~

This is the behaviour of release 1.1. The host sees ``rst_fab_n``, because its own end of the link is reset with it, but it does not see ``rst_obs_n`` or a core restart. The link therefore stops at once for ``rst_fab_n``, and for ``rst_obs_n`` it stops only at ``clk_fab`` edges and keeps every request word that it has taken.

.. list-table::
   :header-rows: 1

   * - Reset
     - ``fab_in_ready``
     - ``fab_out_valid``
     - Request in flight
   * - ``rst_fab_n``, alone or with the others
     - 0 from the fall
     - 0 from the fall
     - dropped
   * - ``rst_obs_n`` without ``rst_fab_n``
     - 0 from the first ``clk_fab`` edge after the fall
     - words already in the FIFO can still be taken for up to five fab and five core cycles after the fall, then 0
     - kept and carried out after the reset, unless a word of its response was taken
   * - core restart
     - already 0
     - already 0, the FIFO is empty
     - none
   * - ``rst_tx_n`` alone
     - as without a reset
     - as without a reset
     - answered

Both outputs then stay 0 until the reset has ended and both halves of the link crossing have left it. ``fab_in_ready`` rises after that once the image has been sent again (when it is loaded), at once to take the data word of a request of which only the header was kept, and otherwise once a kept request has been answered in full. In a simulation without delays, with no image to resend and no kept request, ``fab_in_ready`` rises at the fifth ``clk_fab`` edge after the 16th rising edge of ``clk_obs_a`` after the rise of ``rst_obs_n``. After ``rst_fab_n`` alone it rises at the 10th ``clk_fab`` edge after the rise in wide mode and at the 11th in narrow mode, or one edge later if, since the link crossing was last reset, an odd number of requests has been handed to the core (a resent image counts as one) or a number of response words other than a multiple of 32 has been taken. After a reset ends, the first request may be offered at once, or held from during the reset. It is taken at the first ``clk_fab`` edge at which ``fab_in_ready`` is 1, and is answered normally.

``rst_fab_n`` drives ``fab_in_ready`` and ``fab_out_valid`` low through the fabric side's reset synchronizer, whose flops are set asynchronously, so both fall with the reset itself and no word moves at any ``clk_fab`` edge while the reset is low. This assumes that the fabric's end of the link is reset by the same source at the same time. An edge that comes within the block's set-to-output delay of the fall can still see either output at 1, and the fabric, being in reset itself, discards whatever it sees at that edge. The reset drops every request whose response has not been taken in full, including a kept request and a two-word request whose data word is still due. A dropped request may already have taken effect in the core. So may the image that ``rst_obs_n`` resends, when ``rst_fab_n`` falls less than 5 core cycles (6 where the synchronizer resolves late) before the 49th rising edge of ``clk_obs_a``, at which that image is taken. A ``RATE_SWITCH`` whose drain the core has begun still switches the rate and restarts the core, and the channel is not started again afterwards, because the image is back at its reset values. A ``RATE_SWITCH`` that the fabric side has handed over to the core side but whose drain has not yet begun may go either way, depending on where the reset meets the crossing (about the first 1.5 ns after the hand-over keep the old rate), so after ``rst_fab_n`` the host reads the rate from ``STATUS``. The fabric's count of response words restarts with its own reset, and the first word offered after the reset is the header of the response to the first request taken after it. ``fab_in_valid`` may be high during the reset, and nothing is taken.

For ``rst_obs_n`` the fabric side has a reset synchronizer of its own on ``clk_fab``. ``fab_in_ready`` is a registered output and is 0 from the first ``clk_fab`` edge after the fall. A word offered at that edge still moves, since ``fab_in_ready`` was 1 before it, and it is kept like any other word taken. A fall that comes within a setup time of that edge can be seen one edge later in silicon (never in a simulation without delays), which changes no outcome, because every word taken while ``fab_in_ready`` is 1 is kept. Response words are not stopped at the fall. The FIFO's valid is registered on the fabric side and goes on offering the words that it already holds until the crossing reset reaches the fabric side, and every word taken there counts. Stopping them at the fall would let the FIFO's valid, pointer and data registers see the reset at different edges, which could offer a word twice to a host that is not reset.

The fabric side keeps a record of the request that it holds: its fields, whether its data word is still due, and whether a word of its response has been taken. Only ``rst_fab_n`` clears it. After ``rst_obs_n`` a request is carried on in two cases:

- A two-word request of which only the header was taken. ``fab_in_ready`` rises after the reset to take its data word, and the request then goes on as usual.
- A request of which every word was taken and no word of its response. It is handed to the core after the resent image as if its last word had been taken at the ``clk_fab`` edge at which ``fab_in_ready`` would otherwise have risen, so the hand-over comes at the second fab edge after that one (section Engine states). ``fab_in_ready`` stays 0 until its response has been taken in full.

A kept request is carried out even if the core had already carried it out before the reset. ``rst_obs_n`` clears everything that a request changes in the core (the engine, the capture status, the coefficient store and the rate), and a kept ``REG_WRITE`` writes the same value into the image once more, so the outcome is that of one request taken after the reset. A kept ``REG_WRITE`` whose last word was taken before the first ``clk_fab`` edge after the fall is already in the resent image, so a channel start that it causes counts from that image's taking edge. One whose last word was taken at that edge reaches the core with the kept request alone, also when a later ``rst_obs_n`` falls before the ``clk_fab`` edge at which ``fab_in_ready`` would otherwise have risen after the first. A later fall after that edge, but before the request is carried out, finds the value already in the image, so a channel start that it causes counts from the taking edge of the image resent after the later reset. A request is kept across any number of ``rst_obs_n`` until a word of its response is taken. Every request that the link takes thus gets exactly one response, unless ``rst_fab_n`` drops it. For example, at the narrow rate on an idle link, a ``REG_READ`` of ``STATUS`` offered 4 ns after ``rst_obs_n`` falls is not taken at once, because ``fab_in_ready`` has fallen at the first ``clk_fab`` edge. It is held, taken when ``fab_in_ready`` rises after the reset, and answered. Had its header been taken at that first edge, the read would have been kept and answered after the resent image, with the ``STATUS`` of the restarted core.

A response whose header has been taken, but not every data word, when ``rst_obs_n`` stops ``fab_out_valid`` is cut. The rest of it is never offered, and its request is not carried out again, because the host already has its header. ``fab_in_ready`` then rises after the reset while the host still expects words of that response. This never happens otherwise, since ``fab_in_ready`` rises only after the last word of a response has been taken, so the host takes it as notice that the response was cut and that its data is incomplete. The next word offered is the header of the response to the next request that the host sends. Only ``REG_READ``, ``COEF_READ`` and ``CAPTURE_READ`` carry data words, so only their responses can be cut, and a host that needs the data sends the request again. The block does not pad a cut response out to its length, because the host could not tell filler words from data.

``rst_tx_n`` alone does not touch the link, and a request in flight is answered. A core restart reaches the fabric side through the crossing reset alone. No request can be in flight then, because ``fab_in_ready`` stays 0 from the last word of the ``RATE_SWITCH`` until the restart has finished, and the restart waits until the FIFO is empty. This holds after ``rst_fab_n`` as well, because the core half of the link crossing stays down from the start of a switch's drain until its restart, so the fabric side cannot leave the reset and take a request into the restart. While ``fab_out_valid`` is 0, ``fab_out_data`` holds the last word offered, which outside a reset is the last word taken, until a reset of the link crossing (``rst_obs_n``, ``rst_fab_n`` or the restart of a rate switch) clears it to 0.

Release 1.0
~~~~~~~~~~~

Release 1.0 differs on the link and in the slip monitor. Its fabric-side outputs followed ``rst_fab_n`` at the first ``clk_fab`` edge after the fall, so a word could still move at that edge. A request word taken there was dropped, and a response word taken there counted as delivered. ``rst_obs_n`` reached the fabric side only through the crossing reset, so the link went on for up to five fab and five core cycles after the fall (16.8 ns at the narrow rate). A request taken in that window got no response, and neither did any request whose response had not been taken in full when the reset reached the fabric side, except a two-word request of which only the header had been taken, which was completed after the reset. The first response after the reset belonged to the first request taken after it.

In release 1.0 the slip monitor did not keep a slip. A channel that began to adapt while ``STATUS.slip`` was set, or after a slip seen during its start, froze only if the pointer distance was still out of the window at that moment (a frequency error can bring it back in).
