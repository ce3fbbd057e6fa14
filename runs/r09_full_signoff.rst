r09: first final database, GDS and full sign-off run
====================================================

This run took the r08 routed database through the reworked ECO stage, fill and GDS, and then ran every check of ``signoff run signoff/merganser_oeq.toml`` in all three modes. The flow is that of commit ``9c26c3d``, and the sign-off configuration that of commit ``86525dd``.

ECO
---

Rerouting only the nets that the repair touched had failed in r08. The stage now keeps the global routes, destroys every signal wire after the repair and routes the whole design again along the kept guides. On the extracted r08 wires the repair found:

::

   eco: routed worst setup slack -39.1 ps, hold -8.7 ps
   [INFO RSZ-0051] Resized 11 instances: 5 up, 0 up match, 0 down, 6 VT
   [INFO RSZ-0032] Inserted 22 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:08:48, elapsed time = 00:33:43, memory = 20127.90 (MB), peak = 23514.48 (MB)

Before the repair the routed setup slack was -39.1 ps here against -108.3 ps in r08, because the global-route repair now keeps 30 ps of setup margin for the extracted wires. Fill uses the filler of each Vt, so that a filler next to a cell shares its implant.

Sign-off
--------

The run took 15 minutes on 8 threads and ended ``SIGNOFF FAIL``, with 22 checks passed:

::

   FAIL  structure    5 of 6 items passed
   FAIL  crossings    16 of 18 items passed
   FAIL  electrical   10 of 19 items passed
   FAIL  slack        59 of 63 items passed
   FAIL  ir           1 of 2 items passed
   FAIL  clocks       24 of 27 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL merganser_oeq (not signed off): 22 passed; failed: structure, crossings, ir, slack, clocks, electrical, record

Equivalence, LVS, DRC (no marker outside the 18 rules that stock blocks break), routing (0 markers, no open or short), the power grid, the bench on RTL and on the final netlist (gatesim, 22 items), coverage, mutants, the SDC checks and the port budgets all passed.

Worst slack per mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - wide
     - -0.9
     - +197.2
     - +260.2
     - +25.7
     - +14.0
     - +7.9
   * - narrow
     - +17.5
     - +212.0
     - +319.9
     - +25.7
     - +14.0
     - +7.9
   * - shift
     - +5,874
     - +6,070
     - +6,179
     - -5.0
     - -7.7
     - -12.6

The routed outline is 214.272 x 133.920 um, with 55.9% of the core in cells and macros, 536,322 um of signal wire on M2 to M7 and 0 router markers.

Failure classes
---------------

.. list-table::
   :header-rows: 1

   * - Class
     - Figure
     - Cause
     - Fix in the next run
   * - Setup, wide, SS
     - -0.9 ps on 3 endpoints
     - The ECO repaired to +6.8 ps with a 5 ps margin, and sign-off read 7.7 ps worse
     - ECO setup margin 15 ps
   * - Hold in shift
     - -12.6 ps at FF (45 endpoints), -5.0 ps at SS
     - The flow repairs hold in the functional mode only. In shift the Gray write pointer and its synchronizer share one clock, and the functional inputs get 0 ps of hold instead of 30 ps
     - a hold repair with the shift constraints after the functional ECO
   * - Data slew
     - 92 pins over 320 ps at SS, worst 412 ps
     - Nets repaired to the Liberty limit on estimated wires were up to 13% slower on extracted wires (a BUFx5 driving 84 loads in ``u_ref_tap``)
     - ``repair_design`` with 20% slew and capacitance margins
   * - Clock slew at TT
     - 145 ps on 33 capture write registers (limit 60 ps)
     - Two leaves of the capture clock gate's tree spread over 51 um, the builder's default cluster diameter (r10 found the registers 50 um from their leaf buffer instead)
     - cluster diameter 25 um
   * - Static IR drop, VSS
     - 3.56% at the coefficient store (limit 3%), VDD 2.89%
     - Only one M5 strap of each net crossed the 6 um wide macro
     - M5 and M6 straps at 2.16 um over every macro, joined to M7
   * - Unread inputs
     - ``fab_in_data[47:40]``
     - No request field uses them
     - listed under ``[[allow]]`` with the reason
   * - Unlisted crossing
     - ``write_addr[6]`` of channel 0 into the write pointer synchronizer
     - Synthesis merged the Gray MSB with the equal binary MSB
     - the crossing entry names it
   * - Record
     - no row
     - ``runs/signoff.csv`` was never written
     - ``--record`` on the next complete run

After the configuration change, ``signoff run --only structure,crossings`` on the same database passed both checks.

Own checks
----------

On the same database the scan shift passed (16 chains, 370 flops the longest, 3,200 bits, 0 wrong) and the SLVT share was 0.17%. The first clock run measured the wide mode without the extracted parasitics, because its session wrote the SPEF without reading it. It also loaded three corners in one session, which mixes a generated clock's latency between them. With one corner a session and the SPEF read, the skew of every domain was within 80 ps (core 70.9 ps, shift 71.6 ps, both narrow and shift at SS). Insertion was 335.1 ps on ``tx`` (-14.9 ps, within 5% of 350 ps) and 400.7 ps on ``core`` (+20.7 ps, over the 5% tolerance of 380 ps). The core tree alone came to 386 ps before routing, with no delay at its root, so the next run builds the trees from SLVT buffers and pads each root to a goal that allows for the 14 ps that routing added on core (and the 10 ps that it removed on tx).
