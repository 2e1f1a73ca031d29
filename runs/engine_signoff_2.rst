Top sign-off from an empty build folder
=======================================

``make signoff SIGNOFF_RECORD=--record`` rebuilt both levels from an empty build folder at commit ``ea0cacd``
(the top's synthesis and flow to its merged GDS took 133 s on eight threads) and ran the full sign-off of each.
The partition passed (``runs/group_signoff_5.rst``). The top failed one check, which was a fault of the
testbench's SRAM model; with the model mended, the whole sign-off of the same top layout passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Time, 8 jobs
   * - ``engine_signoff_2`` (inside ``signoff_release_1``)
     - ``ea0cacd``
     - SIGNOFF FAIL: 30 passed; failed: gatesim
     - 1,825 s
   * - ``engine_signoff_3``
     - ``1dfe7ab``
     - SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt, record
     - about 1,715 s

Misses of ``engine_signoff_2``
------------------------------

One class, testbench: the gate-level runs of the final netlist from a random start state (seed 3) failed all
nine runs on the SRAM model's check of the test port's clock:

.. code-block:: text

   FAIL  gatesim      9 of 18 items passed, 439 s
     fail final/test=workload: fails from seed3: %Error: sram_model.sv:112: Assertion failed in
     acq_engine_tb.dut.u_u_group2.g_track[0].u_memory.u_sram.u_sram: A_BIST_CLK rose at 3333, not with A_CLK at 9999

Diagnosis: the random start state set ``A_BIST_EN`` high before the reset. The model recorded the rise of
``A_BIST_CLK`` that came with the first rise of ``A_CLK``, when the clock's period was still unknown, skipped
the judgement at that fall but kept the rise pending, and judged it against the third rise of ``A_CLK``. Both
clock pins are driven by the same net; the netlist was right. The partition's gate-level runs had passed,
since their random start states left ``A_BIST_EN`` low.

Fix: the model clears a pending rise at every fall of ``A_CLK`` and judges it only once the period is known
(commit ``1dfe7ab``). The top's gate-level check alone then passed 18 of 18 on the same layout, the RTL bench
9 of 9, and the mutant with the SRAM's test clock inverted (``rtl/sram_track.sv:34``) is still caught, in the
``bist_fault`` run.

Run ``engine_signoff_3``
------------------------

Every check passed. Excerpt:

.. code-block:: text

   PASS  slack        69 of 69 items passed, 169 s
   PASS  gatesim      18 of 18 items passed, 417 s
   PASS  ir           2 of 2 items passed, 613 s
   PASS  lvs          10 of 10 items passed, 674 s
   PASS  rtl          7 of 7 items passed, 902 s
   PASS  mutants      2 of 2 items passed, 1329 s
   PASS  drc          3 of 3 items passed, 1687 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 26 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acq_engine: 31 passed; not applicable: frozen, rebuilt, record

.. list-table:: Figures of ``engine_signoff_3``
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner, every mode
     - 0.561 ns
   * - Hold slack, fast corner
     - 0.071 ns
   * - Timed endpoints, exceptions
     - 62,490; 13 exceptions on 756 endpoints
   * - Static drop
     - VDD 9.04 mV (0.75%), VSS 9.18 mV (0.77%), against 1.3%
   * - Power
     - 221.68 mW, each partition counted with the 43.4 mW of its own run
   * - Cells at synthesis, cell area, wire
     - 42,240; 882,199 um2; 2.518 m
   * - Die, core
     - 6.5756 mm2, 6.4745 mm2
   * - LVS
     - 110,593 instances, 49,584 nets and 532 ports compared, 0 faults at the partitions' edges
   * - DRC
     - 862 rules of the kit's deck with density, no marker
   * - Mutants
     - all draw 26 of 30 caught (bar 85%), control draw 19 of 20 (bar 70%)

Limits of the run, as the command printed them:

* Paths inside the partitions are timed by the partition's Liberty views, not flat; ``make check-flat-timing``
  times them flat (``runs/own_checks_3.rst``).
* The partition is a black box to this run's LVS and DRC, which rest on the partition's own passing run. That
  run was ``group_signoff_5`` at ``ea0cacd``, in the folder that the top's configuration names; the later
  ``group_signoff_6`` passed on the same partition layout.
* The register check is not a full proof: 141 of 23,559 compare points (``u_rate_fit.product``) rest on
  20,000 random cycles. The routed netlist's equivalence with the RTL (``make equiv-engine``) proves them.
* The resets ``rst_core_n``, ``rst_pkt_n`` and ``rst_tap_n`` are timed by set_max_delay alone.
* The drop is static with ideal supplies at the six taps a rail of the power sources.
* Power leaves glitches out, since its activity comes from a run without cell delays.

The own checks of the same layouts are in ``runs/own_checks_3.rst``; ``check-targets-engine`` and
``check-flat-timing`` were run again on this run's currents and parasitics and gave the same figures.
