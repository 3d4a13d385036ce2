=====================================
r22: the square derivative's closure
=====================================

The square derivative (``make OUTLINE=square``) laid out release 1.4's RTL
in the floorplan kept in run r21, with the tables beside the vertical
centre line, and went through the clock tree, routing and the timing ECO of
the 1.0 GHz grade's flow. Each attempt was signed off whole with
``signoff run signoff/lesath_nlec_square.toml``.

Attempts
--------

**Attempt 1: the 1.0 GHz grade's flow as it is.** Timing closed at the
first try: +32.1 ps of setup at SS and +7.3 ps of hold at FF, with 0 router
markers and 2.43% of IR drop. The power outside the macros came to
16.71 mW on the workload, over the goal of 16.5 mW, about as far over as
the 2:1 block (16.68 mW in release 1.2, 16.86 mW in release 1.4). Almost
all of it is switching (7.51 mW) and internal power (9.16 mW). Leakage is
0.04 mW, so leakage recovery alone can't help. The instance table showed
that a cell's threshold sets its internal power: an SDFHx1 drew 1.55 uW in
LVT and 1.13 uW in RVT on the workload, an INVx1 0.22 against 0.14 uW,
and 1,061 of the 4,455 flops were LVT. This run also failed ``design``, because a bench file bound into
the mailbox had been added to the bench's list (the sign-off's bench may
not reach inside the design). That file was taken out of the list again
and runs in ``make sim`` and as an extra bench.

**Attempt 2: power recovery in the tree's session.** We added the router's
power recovery (``repair_timing -recover_power 100``) after the tree's
repair, in the post-CTS hook, first down to 40 ps of setup margin and then
to 20 ps. Neither resized a single cell: the log shows the recovery's
passes with no change, at a worst slack of +29.1 ps. We did not sign this
layout off, since it was attempt 1's.

**Attempt 3: power recovery in a session of its own.** The same command in
a fresh session on the tree's database (``flow/square/power.tcl``, run by
``CTS_AFTER`` after the tree) resized 9,797 cells: 4,059 threshold swaps,
2,515 smaller and 3,223 larger. The router's power estimate at SS with
default activity fell from 69.5 to 65.7 mW, and the worst setup slack on
placement parasitics went from +29.1 to +30.2 ps, with hold at +1.3 ps. The
route and the timing ECO then ran as before (31 hold buffers, 85 nets).

.. code-block:: text

   signoff run signoff/lesath_nlec_square.toml --record
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        12 of 12 items passed
   SIGNOFF PASS lesath_nlec_square: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 1
     - Attempt 3 (signed off)
   * - Setup at SS, TT, FF (func)
     - +32.1 ps
     - +37.7, +250.3, +310.8 ps
   * - Hold at FF, TT, SS
     - +7.3 ps
     - +7.5, +12.2, +21.2 ps
   * - Scan shift setup at SS, TT, FF
     -
     - +733.8, +827.8, +876.9 ps
   * - Power on the workload, outside the macros
     - 52.35, 16.71 mW
     - 52.01, **16.37 mW** (goal 16.5)
   * - Of it, Volterra sections (registers, logic)
     - 3.78, 6.16 mW
     - 3.88, 5.82 mW
   * - Clock tree buffers
     - 2.19 mW
     - 2.19 mW
   * - Cell area, routed
     - 4,886 um2
     - 4,817 um2
   * - SLVT share
     - 9.88% (the ECO's count)
     - 12.03%
   * - Wire length
     - 203,060 um
     - 203,509 um

The other figures of attempt 3: IR drop 2.43% (cap 3%), clock skew 17.1 ps
and slew 25.9 ps at TT, mean ``clk_core`` arrival at the port registers
207.3 ps at SS, 0 router markers, 29,526 cells from synthesis and 32,660
placed, utilization 56.87% routed with taps.

Other reports of attempt 3
--------------------------

- ``make OUTLINE=square hold_report``: 172 hold buffers, 139 after the tree,
  2 at global route, none at the route and 31 in the ECO. At FF the ends
  behind them hold +7.3 ps (input ports) and +11.9 ps (registers) at least.
- ``make OUTLINE=square gate_timing``: the macros are clocked ahead of their
  registers, at SS 193.8 to 205.1 ps at their pins against 218.5 to
  225.3 ps mean at their units' registers, and hold into the macros is
  +17.4 ps or more at FF.
- ``make OUTLINE=square closure_map``: no endpoint under zero. The worst
  setup class is the X1 multiply (+35.9 ps, 281 endpoints within 150 ps),
  then the table loop (+48.3 ps) and the weight update (+50.5 ps). The worst
  hold is a scan link (+7.3 ps).
- ``make OUTLINE=square own_checks``: SLVT 12.03%, the scan flush through
  nine chains of 542, 541 (seven) and 94 flops with 32 spare flops tied off,
  the reset X-check, the mutant proofs, the CLIP priority proof and its
  fault, and the square's floorplan check on the 2:1 floorplan, which fails
  on the die, the core and the row count as it must.
- ``make OUTLINE=square square_layout_check``: PASS, 54.13% at the floorplan
  (54.78% with the spares), 388 rows, 608 spares and 32 ties unused and tied
  off, the farthest flop 21.0 um from a group.
- ``make OUTLINE=square handoff handoff_check_fault``: the views carry
  ``lesath_nlec_square``, the LEF is 106.92 x 106.92 um as the die, the pin
  table agrees, and each fault fails.

The equivalence of the placed netlist with ``rtl/`` passed in 34 s. Given
the 2:1 base's placed netlist instead, the same proof found no relation
between the registers (3,790 points differ, and four registers of
``rtl/``, as many as CLIP has flags, have no partner) and ended without a proof after its full budget
of 1,800 s; ``make equivalence_base_fault`` repeats it with 120 s.

Not done
--------

The power recovery's margin of 20 ps was the first that worked and was not
tuned further. The same recovery was not tried on the 2:1 grades, whose
released layouts must not change. Attempt 2's layouts were not signed off.

.. image:: r22_square_routed.png
