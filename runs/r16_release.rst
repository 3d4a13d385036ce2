=====================
r16: release run, 1.3
=====================

The release run started from a clean clone of commit f224554, with an empty
build folder and an empty HOME. For each grade ``make signoff`` built
everything from synthesis to GDS, ran the ECO stage, wrote and checked the
hand-off views, ran the floorplan check, the own checks and the whole
sign-off, and then the hold, clock gate, power, area and closure reports.
``signoff run ... --release`` then ran on the same build, with an output
folder of its own. The 1.0 GHz grade went first, because the fast grade's
hand-off compares its LEF with the 1.0 GHz grade's. The fast grade's layout
was built beside the 1.0 GHz grade's sign-off (``make GRADE=fast eco``, 6
minutes), so its ``make signoff`` found its layout stages up to date.

Both grades' layouts came out identical to the pre-release runs: the 1.0
GHz grade's sign-off DEF equals that of release 1.2 (r14), and the fast
grade's that of r15. Each grade's sign-off reproduced its recorded figures.

1.0 GHz grade
=============

``make signoff`` took 24 minutes and the release check 14.

.. code-block:: text

   make signoff:
   PASS pin table: 25 rows for 188 pins agree with the hand-off
     ok   utilization with scan flops at the floorplan 54.44% (target 54.0 +/- 0.5)
   FLOORPLAN CHECK PASS
   VT SHARE PASS: SLVT 10.06% of cells, cap 25%
   SCAN FLUSH PASS: 9 chains of 541 541 540 541 541 540 541 540 94 flops
   XCHECK PASS: RTL and final netlist, resets core ring both
   OPEN  goals        7 of 8 items passed, 0 s
           fail power_outside_macros_mw: 16.68 (at most 16.5) [open: ...]
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN lesath_nlec (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/lesath_nlec.toml --release:
   FAIL  goals        7 of 8 items passed, 0 s
           fail power_outside_macros_mw: 16.68 (at most 16.5) [open: ...]
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL lesath_nlec (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The grade is release 1.2's layout, and its one open item is still the goal
on the power outside the macros, listed in ``signoff/pending``. The 1.0 GHz
grade of release 1.3 is therefore not signed off, as in 1.2.

Fast grade
==========

``make signoff GRADE=fast`` took 16 minutes and the release check 14.

.. code-block:: text

   make signoff GRADE=fast:
   PASS pin table: 25 rows for 188 pins agree with the hand-off
   PIN COMPARE PASS: 190 pins of lesath_nlec (152.28 x 76.14 um) equal in build/handoff/lesath_nlec.lef
     and build/fast/handoff/lesath_nlec.lef
   PIN COMPARE FAIL: 1 differences between build/handoff/lesath_nlec.lef
     and build/fast/handoff_work/moved_pin.lef        (bad input: ffe_res[5] on the opposite edge)
     ok   utilization with scan flops at the floorplan 54.41% (target 54.0 +/- 0.5)
   FLOORPLAN CHECK PASS
   VT SHARE PASS: SLVT 23.18% of cells, cap 25%
   SCAN FLUSH PASS: 9 chains of 541 541 540 541 541 540 541 540 94 flops
   XCHECK PASS: RTL and final netlist, resets core ring both
   Proofs: mutants 100 change no output
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS lesath_nlec_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/lesath_nlec_fast.toml --release:
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS lesath_nlec_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The fast grade of release 1.3 is signed off. The checks that do not apply
have nothing to judge: nothing is frozen against a start database, the kit
has no antenna rules, no committed view is rebuilt and compared, the block
holds no hardened block, and no project fault is listed.

Figures
=======

Sign-off figures of the release run, with the power on the workload at TT
(estimates) and the rest from the project's reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz grade
     - Fast grade
   * - core clock, setup uncertainty
     - 1000 ps, 30 ps
     - 900 ps, 27 ps
   * - setup slack at SS, TT and FF, func
     - +37.8, +268.4, +319.7 ps
     - +30.3, +205.1, +244.2 ps
   * - setup slack at SS, TT and FF, shift
     - +723.1, +821.0, +873.0 ps
     - +637.7, +729.0, +777.1 ps
   * - hold slack at FF, TT and SS, both modes
     - +5.0, +10.6, +15.0 ps
     - +4.5, +9.4, +15.4 ps
   * - hold buffers (tree, global route, ECO)
     - 156 (143, 0, 13)
     - 146 (132, 6, 8)
   * - synthesized cells, placed cells
     - 29,582, 32,162
     - 29,582, 32,420
   * - cell area at the floorplan, routed
     - 4,601.8, 4,819.2 um2
     - 4,598.4, 4,845.7 um2
   * - utilization with scan flops at the floorplan, routed with taps
     - 54.44%, 56.98%
     - 54.41%, 57.23%
   * - power on the workload, of it in the macros, outside them
     - 52.31, 35.63, 16.68 mW (goal 16.5)
     - 56.91, 37.86, 19.05 mW (goal 19.5)
   * - registers, logic, clock tree and leakage (sign-off's split)
     - 5.78, 8.49, 2.41, 0.69 mW
     - 6.61, 9.74, 2.70, 0.73 mW
   * - static IR drop (estimate)
     - 2.39%
     - 2.55%
   * - SLVT share
     - 10.06%
     - 23.18%
   * - clock latency, skew and port skew at SS, clock slew at TT
     - 195.2, 19.6, 11.0, 26.4 ps
     - 198.9, 19.4, 11.9, 26.6 ps
   * - mutants caught, all and control
     - 100%, 95%
     - 100%, 95%
   * - peak and sustained throughput
     - 4.000, 3.200 Gsymbol/s
     - 4.444, 3.556 Gsymbol/s

Cell area by class, floorplan and routed (um2), from ``make area_report``:

.. code-block:: text

   by class             1.0 GHz grade          fast grade
   registers            1612.5   1615.0        1611.9   1618.2
   clock gates            32.8     37.2          32.8     37.2
   inverters             266.8    326.5         266.1    337.7
   buffers                 5.6     57.1           5.3     60.0
   logic                2684.0   2691.0        2682.3   2700.6
   hold buffers            0.1     14.0           0.1     12.1
   clock-tree buffers      0.0     55.1           0.0     55.8
   scan-enable tree        0.0     23.4           0.0     24.2
   standard cells       4601.8   4819.2        4598.4   4845.7

Worst paths of the fast grade
=============================

From ``make closure_map GRADE=fast`` on the release run's layout and
sign-off parasitics.

.. code-block:: text

   setup at SS, func
     +29.8  u_lane[0].u_pair.u_volterra.product[3].weight[4] -> weighted_x2[3][21]/D   X1 multiply, lane 0
     +33.5  u_lane[3].u_pair.u_volterra.weighted_x2[4][4] -> u_estimate.volterra_rounded_x3[8]/D   X2 adder tree, lane 3
     +36.6  u_lane[3].u_pair.u_volterra.weighted_x2[4][4] -> u_estimate.volterra_rounded_x3[7]/D   X2 adder tree, lane 3
     +36.8  u_lane[0].u_pair.u_volterra.product[5].weight[1] -> weighted_x2[5][21]/D   X1 multiply, lane 0
     +38.8  u_lane[2].u_pair.u_volterra.weighted_x2[0][6] -> u_estimate.volterra_rounded_x3[13]/D   X2 adder tree, lane 2

   hold at FF, both modes
     +4.6  u_lane[2].u_pair.u_volterra.product[4].weight[0] -> rx_sample[46]/SI   scan link, pin registers
     +5.5  u_lane[0].u_pair.u_volterra.product[6].weight[0] -> u_lane[0].u_pair.u_volterra.product[6].select[3]/SI   scan link, Volterra section
     +5.6  u_lane[3].u_pair.u_volterra.product[8].weight[13] -> u_lane[3].u_pair.u_volterra.product[9].weight[10]/SI   scan link, Volterra section
     +5.7  u_lane[2].u_pair.u_volterra.product[6].weight[0] -> u_lane[2].u_pair.u_volterra.weighted_x2[7][20]/SI   scan link, Volterra section
     +5.7  u_mailbox.result_rdata[5] -> u_lane[2].u_pair.u_table.read_pending/SI   scan link, table unit

The closure map's own timer reads the worst setup path 0.5 ps under the
sign-off's +30.3 ps and the worst hold end 0.1 ps over its +4.5 ps.

Every one of the five worst setup paths is in the X1 multiplies or the X2
adder trees, as the closure map of 1.2 at 0.9 ns predicted, now with 30 to
39 ps to spare. The five worst hold ends are scan links from a flop's QN to
the next flop's SI.

Layout picture: ``r16_fast_routed.png``.
