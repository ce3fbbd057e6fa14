r05: mutants and coverage
=========================

``signoff run signoff/merganser_oeq.toml --only lock,design,bench,coverage,mutants`` at the default seed, after the bench changes of this record:

::

   PASS  bench        18 of 18 items passed, 44 s
   PASS  coverage     3 of 3 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 180 s
   figures: bench_samples_per_kcycle=2000

The first mutant run could not start, because no bench run passed on the RTL as Yosys reads it: the image write used a variable part-select on the left, which Yosys writes out as a negative shift that Verilator reads back as zero, so channels 1 to 7 lost their offsets. Synthesis itself mapped it correctly. The write now decodes each channel (``rtl/oeq_packet_decoder.sv``).

With the mutants running, seven survived at the default seed and seed 2 fell one short of its bar (25 of 30). We sharpened the slip run (``clk_tx`` stopped on every channel in turn, with offsets longer than the stop), the reset run (a re-arm after a fab reset, before any register write) and the fab monitor (``fab_out_data`` must hold the last word taken, or 0 after a link reset, while ``fab_out_valid`` is 0, which the interface now states). Seed 2 then passed with 26 of 30 and 18 of 20, and survivor 108 below is caught.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no test at the ports sees it
   * - 1
     - coefficient load takes 3 cycles instead of 4
     - the first residual of a channel start comes one core cycle early; the specification does not fix the start latency, which includes a clock crossing
   * - 8
     - reset value of the sequencer's ``switch_seen`` inverted
     - the register is rewritten on every edge and first read at least eight edges after the reset
   * - 95
     - the offset latched at load counts 0 to 2 instead of 3
     - the configuration cannot change during a load, because requests wait while the store is busy
   * - 96
     - ``cmd_busy`` held one cycle instead of two after a read
     - it matters only if a configuration change waits during a coefficient read, which cannot happen
   * - 97
     - the resend flag may rise during a fab reset
     - it is cleared before the fab half leaves reset, and the one request it could affect is dropped either way
   * - 106
     - the window register loses its reset
     - it shifts in zeros during reset and is replaced before the engine reads it

Port traces of the unmutated design against each of 8, 95, 96, 97 and 106, over all eleven runs from zeros and from a random start, showed no difference at any port. These are listed as weaknesses of the bench that the specification leaves no way to close. Not checked: gatesim on the new bench (it runs in the full sign-off).
