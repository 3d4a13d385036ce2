r17: the ECO base with spare cells
==================================

Release 1.4 is made on a base that holds release 1.3's function and a pool
of spare cells. The base is synthesized from release 1.3's RTL (``base/``,
``make STEP=base``), and the spares go in after global placement. The
working folder built both grades' bases from commit 12a652b on, and the
1.0 GHz grade's base was signed off as ``lesath_nlec_base``.

Synthesis of 1.3's RTL gave release 1.3's netlist bit for bit (29,582
cells), once the RTL files were read in the order of their names as before.

The ECO's inputs
----------------

Up to 1.3 the timing ECO read the sign-off's SS and FF parasitics when a
sign-off run of the same DEF lay in the build folder, and its own extraction
otherwise. A clean checkout and a working folder could so build different
layouts from one commit. The ECO now always times the flow's own
extraction. ``make extraction_delta`` timed 1.3's final layouts of both
grades both ways, one corner a session, at the 50 worst ends:

============ ====== ==================== ==================== =================
Grade        Check  Worst, flow / sign-off Largest shortfall    Mean difference
============ ====== ==================== ==================== =================
1.0 GHz      setup  +31.99 / +37.11 ps   -3.42 ps             -6.59 ps
1.0 GHz      hold   +5.34 / +4.99 ps     +2.10 ps             +0.51 ps
fast         setup  +24.93 / +29.82 ps   -3.32 ps             -6.20 ps
fast         hold   +5.54 / +4.55 ps     +2.11 ps             +0.43 ps
============ ====== ==================== ==================== =================

A positive shortfall means the flow's extraction reads better than the
sign-off's. Setup read worse on the flow's extraction at every one of those
ends, so its margin stays at 10 ps. Hold read up to 2.11 ps better, so the
ECO's hold margin went from 5 to 8 ps: the 5 ps allowance for the chip's
flat timing, the shortfall, and 0.9 ps of guard. The same run named the two
``clk_core`` port registers that the fast grade counted fewer than the
1.0 GHz grade in 1.3 (164 against 166): in the fast grade chains 3 and 2 end
on ``rx_sample[46]`` and ``u_lane[3].u_pair.res[15]``, which are port
registers anyway, so they count once. The stitch follows the timing-driven
placement, which differs between the grades. Nothing is wrong with either.

The spares
----------

608 spares and 32 tie cells in 32 groups (71.4 um2, 2.0% of the placed
cells), every functional flop within 19.8 um of a group in the 1.0 GHz grade
and 18.2 um in the fast grade. Both grades' bases built through the clock
tree, routing and the timing ECO with the spare flops free and the gates
dont_touch (DR-12).

============================ ============ ===========
Utilization                  1.0 GHz      fast
============================ ============ ===========
floorplan, own cells         54.44%       54.41%
floorplan, with spares       55.10%       55.06%
placed, own cells            55.76%       56.00%
placed, with spares          56.42%       56.65%
============================ ============ ===========

Sign-off of the 1.0 GHz grade's base
------------------------------------

``make STEP=base signoff`` ran the hand-off, the floorplan check, the own
checks and the whole sign-off::

   SIGNOFF FAIL lesath_nlec_base (not signed off): 27 passed; failed: goals, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

The goal that failed is the power outside the macros, 16.78 mW against
16.5 mW (1.3: 16.68 mW). The record failed because ``runs/signoff.csv`` had
no row for ``lesath_nlec_base``. A second run with ``--record``, on the same
DEF after the ECO's threshold step left it unchanged, gave::

   SIGNOFF OPEN lesath_nlec_base (not signed off): 27 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ===============
Figure                          1.0 GHz base
=============================== ===============
setup at SS / TT / FF, func     +27.6 / +281.7 / +329.3 ps
hold at FF / TT / SS            +7.1 / +12.9 / +21.6 ps
power, total / outside macros   52.41 / 16.78 mW
cell area routed                4,881.6 um2
cells placed                    32,711
IR drop                         2.39%
clock latency / skew at SS      196.4 / 22.3 ps
mutants, all / control          100% / 95%
=============================== ===============

The fast grade's base
---------------------

The first ``make STEP=base GRADE=fast signoff`` stopped in the own checks::

   cells 33284  LVT 10967  RVT 13605  SLVT 8712  macros 5
   VT SHARE FAIL: SLVT 26.17% of cells, cap 25%

Release 1.3's fast layout had 23.18%. The tree's repair gave fewer cells a
new threshold than in 1.3 (7,425 against 8,196), but from a placement that
the spares had shifted, and the base ended with about a thousand more SLVT
cells. The timing ECO now holds the share: where SLVT passes 24.5% of the
cells, the SLVT cells with the most setup slack take their LVT twins, a
hundred at a time, and a batch after which setup misses the 10 ps margin is
taken back. On the fast grade's base::

   SLVT 26.21% of 33236 cells, 570 over the ECO's share
   600 SLVT cells took their LVT twins: SLVT 24.37%

The 1.0 GHz grade's base, at about 10% SLVT, came out of the new ECO to the
same DEF as before, byte for byte.

The fast grade's base was then signed off as ``lesath_nlec_fast_base`` with
``--record``::

   SIGNOFF PASS lesath_nlec_fast_base: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

=============================== =====================================
Figure                          Fast base
=============================== =====================================
setup at SS / TT / FF, func     +33.0 / +192.2 / +238.3 ps
hold at FF / TT / SS            +7.5 / +12.8 / +16.1 ps
power, total / outside macros   57.13 / 19.28 mW (goal 19.5)
SLVT share                      24.37%
IR drop                         2.55%
cells placed                    33,284
=============================== =====================================
