Partition sign-off from an empty build folder
=============================================

Two full sign-off runs of ``acq_group``, both on the layout that ``make signoff`` rebuilt from an empty build
folder at commit ``ea0cacd`` (synthesis 29,789 cells, then the flow to GDS in 73 s on eight threads). The
layout is the one measured before: its recorded figures equal those already in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Time, 8 and 6 jobs
   * - ``group_signoff_5`` (inside ``signoff_release_1``)
     - ``ea0cacd``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt, levels, goals, record
     - 1,011 s
   * - ``group_signoff_6``
     - ``1dfe7ab`` (the SRAM model's clock check mended, see ``runs/engine_signoff_2.rst``)
     - SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt, levels, goals, record
     - about 1,030 s

Nothing failed, so there is no class of misses to diagnose. Excerpt of ``group_signoff_6``:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 367 s
   PASS  gatesim      18 of 18 items passed, 610 s
   PASS  ir           2 of 2 items passed, 612 s
   PASS  mutants      2 of 2 items passed, 915 s
   PASS  drc          3 of 3 items passed, 995 s
   PASS  faults       1 of 1 items passed, 30 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_acq_latency_cycles=8389 synth_cells=29789 die_area_um2=1.2091e+06 core_area_um2=1.1871e+06
     cell_area_um2=5.8655e+05 wire_length_um=1.574e+06 power_mw=43.395 period_ns=6.666 setup_slack_ns=0.75804
     hold_slack_ns=0.090992 timed_endpoints=37430 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS acq_group: 29 passed; not applicable: frozen, rebuilt, levels, goals, record

Notes the command printed and that stand as limits of the run:

* The register check (``rtl``) is not a full proof: 384 of 14,247 compare points, registers of the lanes'
  Horner stages, rest on 20,000 random cycles. The equivalence of the routed netlist with the RTL
  (``equiv``, and ``make equiv-group``) covers them by proof.
* The extraction rules are nominal only: max and min RC are the capacitance times 1.12 and 0.88.
* The SRAM is a black box in the checks that read the netlist; its function is the testbench's model.
* The router's checker skips some LEF58 enclosure rules; the kit's DRC deck, which passed, reads the GDS.
* Power comes from activity without cell delays, so glitch power is left out (43.4 mW).

Mutants, ``group_signoff_6``: all draw 27 of 30 caught (25 caught, 2 hung; bar 85%), control draw 16 of 20
(bar 70%). The survivors are listed in ``runs/mutants_2.rst``.
