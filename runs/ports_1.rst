Ports and BIST reads: three faults at the TAP and packet ports, and BIST reads timed from A_BIST_CLK
=====================================================================================================

Release 1.1 and the speed grade showed the same three faults at the ports, and the speed grade's partition
timed its BIST reads from the wrong SRAM clock pin. This record covers the fixes, the runs that show each fault
and its fix, and the new layouts of both products. The release run that follows is in
``runs/release_2_0.rst`` (Run ``release_2_0_3``).

Causes and fixes
----------------

* TAP start with TCK stopped. The update edge only set ``start_pending``, and ``start_request`` rose from it
  at the next rising ``clk_tap`` edge, so a start made with TCK stopped in Run-Test/Idle never reached the
  core. The request now leaves at the update edge when no request is open (``0831124``).
* TAP start across a core reset. The TAP learned of a core reset only through the acknowledge, which the core
  resets high, so a short reset could pass unseen between two TCK edges, and a start still waiting in the TAP
  was requested after the reset. The TAP and the core now keep ``up`` and ``linked`` flags for this crossing
  (``crossing_guard``, as on the packet link): the core's ``up`` falls with its reset and rises only after the
  TAP has seen it low. The TAP drops every start, waiting or requested, while the link is down (``0831124``).
  That alone still let 4 of 8 short resets behind an open handshake start a run: the acknowledge fell before
  the TAP saw the reset, and the TAP sent its waiting start to a core that had left reset. The core now takes
  a TAP start only while its end of the link is active (``a805c2f``).
* Hunting after a reset. A payload word taken in the hunt state moved the parser to its header state, so the
  second word set ``framing_error``. The parser now stays in the hunt state until a header comes (``0831124``).
* BIST reads. The kit's SRAM clocks its array from ``A_BIST_CLK`` while ``A_BIST_EN`` is high, but its
  Liberty gives ``A_DOUT`` an arc from ``A_CLK`` alone. The clock hook moved ``A_CLK`` alone up the tree, in
  the speed grade by 0.43 to 0.47 ns, so every timer launched BIST reads earlier than the macro does. Both
  pins now move together (``ac67548``). Release 1.1's partition had moved neither pin.
* Gated registers at the 150 MHz top. Laid out anew from the fixed RTL (below), the 150 MHz top failed
  sign-off's gate-level runs from random start 1, synthesized and final netlists alike::

     fail final/test=bist: fails from seed1: BENCH FAIL: 26.787 us BIST failed on good memories
     fail final/test=ports: fails from seed1: BENCH FAIL: 19.517 us register 00000001 reads 0000000a, expected 0000001a

  Register 2 read ``0000000f``: partition 0's four SRAMs failed BIST. This is the speed grade's earlier
  failure (``runs/gate_reset_1.rst``): the top's synchronized reset started low and never fell, so registers
  behind closed clock gates kept their start values. Release 1.1's netlists had passed from the starts that
  they drew. The 150 MHz product now holds every clock gate open while the core reset is asserted, as the
  speed grade does, with the top's enable gate on its own branch (``fb3ba3a``); the speed grade's copies of
  the four modules that this made equal to ``rtl/`` were removed. In the new 150 MHz partition the SRAM clock
  pins move 0.13 to 0.15 ns, both together.

The top of the 150 MHz product is laid out anew from the patched RTL (``c7bff30``), since a metal ECO cannot
add the new flip-flops. Its ports, pins, pin order and outline are held to release 1.1's final DEF by
sign-off's ``frozen`` check, with that DEF rebuilt at ``f3e6413`` by ``make release-1-1-reference``.

Bench runs
----------

The three runs (``tb_ports``) share one bench run in each product, since sign-off takes twelve runs at most:
``test=ports`` in the 150 MHz product and ``test=reset_pulse_copy +then_ports`` in the speed grade. Each part,
run alone on the RTL before the fixes and on the fixed RTL, at 6.666 and 5.714 ns in both products:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Part
     - RTL before the fixes (``f3e6413``)
     - Fixed RTL
   * - ``tap_start_held_tck``
     - FAIL: STATUS ``00000002`` (``bist_busy`` 0) 300 cycles after the update edge, no run in 4,212 cycles
       with TCK held
     - PASS: STATUS ``00000006`` (``bist_busy`` 1), ``bist_done`` 2,592 cycles after the update edge with
       TCK held
   * - ``tap_start_core_reset``
     - FAIL: a BIST after 5 of 5 starts in a held reset, 6 of 8 short resets behind an open handshake, and
       26 of 28 single starts with a short reset
     - PASS: no run after any of 61 resets (5 held, 8 behind an open handshake, 48 after a single start); a
       start after each part runs. With the first form of the fix (``0831124`` alone) 4 of 8 behind an open
       handshake still ran.
   * - ``hunt_after_reset``
     - FAIL: STATUS ``00000042`` (``framing_error`` 1) in 20 of 20 tries
     - PASS: STATUS ``00000002`` in 20 of 20, every shadow register at its default

Sign-off's ``design`` and ``bench`` on the fixed RTL: 14 of 14 and 17 of 17 items in both products. The
combined run fails on the RTL before the fixes in both products at both periods (``tap_start_held_tck``
first).

BIST reads
----------

``make check-bist-read-*`` times every SRAM's read from ``A_CLK`` through ``A_DOUT`` to the read register, and
the same paths shifted by the difference between the two clock pins' arrivals, in func and mbist at the slow
and fast corners. On the released layouts the two pins arrive within 0.2 ps of each other at every SRAM, so
both reads give the same worst slack (ns, sign-off's parasitics, runs ``release_1_2_1`` and ``release_2_0_3``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - 150 MHz partition, and top flat
     - 0.942
     - 4.556
     - 4.435
     - 1.639
   * - Speed grade partition, and top flat
     - 0.306
     - 4.152
     - 3.637
     - 1.454

func and mbist give the same figures. With one SRAM's ``A_BIST_CLK`` put back on the leaf of its read flops
in the speed grade's final netlist (the connection before ``ac67548``), the check fails::

   FAIL func slow bist read setup slack: '-0.319'
   FAIL mbist slow bist read setup slack: '-0.319'
   SRAM func_slow setup g_track[0].u_memory.u_sram.u_sram function 0.369 bist -0.319 clock_pins 0.6218 0.6873

Not run
-------

The speed grade's layout before the fix was not rebuilt to time its BIST reads, so the -0.319 ns above is
from the new layout with one pin moved back, not from the earlier layout.
