Mutants: the SRAM's test clock
==============================

At the top, a mutant that inverts the clock at the SRAM's ``A_BIST_CLK`` pin (``rtl/sram_track.sv:34``)
survived every run: in a simulation without delays it only moves the BIST accesses by half a cycle, and the
SRAM model took them at either edge. The constraints time both ports of the SRAM from the same rising edge of
the partition's clock, so the SRAM model (``tb/sram_model.sv``, its clock phase of the test port) now checks
that every rise of ``A_BIST_CLK`` with the test port selected comes with a rise of ``A_CLK``, within a quarter
period, judged at the following fall of ``A_CLK``.

The check caught the mutant in the ``bist_fault`` run ("A_BIST_CLK rose at 526614, not with A_CLK at
529947") in a mutants run of commit ``3f0b45d``. As first written it also held a rise seen before the clock's
period was known and judged it two edges later, which failed the top's gate-level runs from a random start
state; commit ``1dfe7ab`` mended that (``runs/engine_signoff_2.rst``).

.. list-table:: Caught of those drawn, full sign-off runs at ``1dfe7ab``
   :header-rows: 1

   * - Level
     - Draw
     - Caught
     - Bar
   * - ``acq_engine`` (``engine_signoff_3``)
     - all
     - 26 of 30 (86.7%), 2 equivalent and 1 set aside redrawn
     - 85%
   * - ``acq_engine``
     - control
     - 19 of 20 (95%)
     - 70%
   * - ``acq_group`` (``group_signoff_6``)
     - all
     - 27 of 30 (90%), 2 of them by a hang
     - 85%
   * - ``acq_group``
     - control
     - 16 of 20 (80%), 1 of them by a hang
     - 70%

Survivors
---------

Each survivor was read against the design; none is changed to remove it. They are weaknesses of the bench.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Change
     - Why no run fails
   * - top 3
     - ``rtl/group_results.sv:81``, a constant bit in the stream-abort branch
     - the restarted stream's words are never taken by the top
   * - top 8
     - ``rtl/lane_horner.sv:43``, ``copy_i_bit`` without its reset
     - it is loaded during reset, before first use, since the core reset is released through its
       synchronizer with the clock running
   * - top 17
     - ``rtl/score_unit.sv:174``, bit 0 of the score sum inverted
     - that bit is always 0 in every score the bench drives
   * - top 24
     - ``rtl/acq_group.sv:65``, ``pattern_write_q`` without its reset
     - as for 8
   * - top 108 (control)
     - ``rtl/track_memory.sv:62``, ``write_next`` inverted in the address select
     - not analysed further here
   * - partition 15
     - ``rtl/group_results.sv:90``, ``best_read`` stuck at 0
     - not analysed further here
   * - partition 27
     - ``rtl/acq_group.sv:257``, ``bist_fail`` without its reset
     - not analysed further here
   * - partition 30
     - ``rtl/march_engine.sv:96``, a constant bit in the RUN state's encoding
     - not analysed further here
   * - partition 96, 97 (control)
     - ``rtl/lane.sv:79`` ``pass_begin`` inverted; ``rtl/group_results.sv:89`` ``stream_active`` stuck at 0
     - not analysed further here

Both levels are over their bars. No new test was written for the survivors above in this pass.
