=====================
r14: release run, 1.2
=====================

The release run started from a clean clone of commit 7b639e7, with an empty
build folder and an empty HOME. ``make signoff`` built everything from
synthesis to GDS, ran the ECO stage, wrote and checked the hand-off views,
ran the floorplan check and the own checks (the mutant proofs among them)
and the whole sign-off, and then reported the hold buffers, the hold slack
at their ends, the clock gates' timing, the power by unit and the area by
class and unit. ``signoff run signoff/lesath_nlec.toml --release`` then ran
on the same build, with an output folder of its own.

``make signoff`` took 20 minutes and the release check 11. ``make signoff``
reproduced every recorded figure of the pre-release sign-off exactly (record
24 of 24), and its floorplan check passed.

.. code-block:: text

   make signoff:
   PASS rtl, lef, lib func SS/TT/FF, lib shift SS/TT/FF, corner order func/shift, verilog
   PASS pin table: 25 rows for 188 pins agree with the hand-off
   FAIL lef: LEF missing_pin.lef: 1 port(s) missing, first ['fir_rx_sample[17]']        (bad input)
   FAIL lib shift SS: Liberty lesath_nlec_shift_SS.lib: scan_in[3] lacks hold_rising, setup_rising against clk_core        (bad input)
   FAIL pin table: doc/pin_table.rst disagrees with the hand-off at ffe_res[5], ...        (bad input)
     ok   utilization with scan flops at the floorplan 54.44% (target 54.0 +/- 0.5)
   FLOORPLAN CHECK PASS
   VT SHARE PASS: SLVT 10.06% of cells, cap 25%
   SCAN FLUSH PASS: 9 chains of 541 541 540 541 541 540 541 540 94 flops
   XCHECK PASS: RTL and final netlist, resets core ring both
   Proofs: mutants 100 change no output
   Mutant proof on a bad input: failed as it must
   OPEN  goals        7 of 8 items passed, 0 s
           fail power_outside_macros_mw: 16.68 (at most 16.5) [open: ...]
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN lesath_nlec (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run --release:
   FAIL  goals        7 of 8 items passed, 0 s
           fail power_outside_macros_mw: 16.68 (at most 16.5) [open: ...]
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL lesath_nlec (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The one open item is the goal on the power outside the macros, listed in
``signoff/pending`` (``runs/r12_area.rst`` and ``runs/r13_macro_clocks.rst``
give the attempts and what limits it). The release bars allow nothing open,
so the release check fails on that item alone, and release 1.2 is not signed
off. The utilization target, which 1.1 missed, is met, and the release run
now shows it. The checks that do not apply have nothing to judge here:
nothing is frozen against a start database, the kit has no antenna rules, no
committed view is rebuilt and compared, the block holds no hardened block of
its own, and no project fault is listed.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (1.0)
     - r11 (1.1)
     - r14 (1.2)
   * - setup slack at SS, TT and FF, func
     - +35.2, +291.9, +338.5 ps
     - +34.4, +262.1, +319.7 ps
     - +37.8, +268.4, +319.7 ps
   * - setup slack at SS, TT and FF, shift
     - +783.6, +858.0, +897.0 ps
     - +742.9, +832.9, +881.2 ps
     - +723.1, +821.0, +873.0 ps
   * - hold slack at FF, TT and SS, both modes
     - +4.4, +8.8, +13.4 ps
     - +3.4, +10.3, +12.7 ps
     - +5.0, +10.6, +15.0 ps
   * - hold buffers (tree, global route, ECO)
     - 247 (172, 10, 65)
     - 331 (296, 13, 22)
     - 156 (143, 0, 13)
   * - synthesized cells, placed cells
     - 30,569, 32,505
     - 32,003, 34,337
     - 29,582, 32,162
   * - cell area at the floorplan, routed
     - 4,552.2, 4,746.0 um2
     - 4,794.4, 5,000.0 um2
     - 4,601.8, 4,819.2 um2
   * - flops, clock gates
     - 4,343, 72
     - 4,419, 125
     - 4,419, 125
   * - utilization with scan flops at the floorplan, routed with taps
     - 53.99%, 56.32%
     - 56.20%, 58.64%
     - 54.44%, 56.98%
   * - power on the workload at TT (estimate)
     - 61.48 mW
     - 52.28 mW
     - 52.31 mW
   * - of it in the macros, Liberty plus the requirements' 15.0 mW (estimate)
     - 42.62 mW
     - 35.63 mW
     - 35.63 mW
   * - outside the macros
     - 18.86 mW
     - 16.64 mW
     - 16.68 mW
   * - registers, logic, clock tree and leakage (sign-off's split)
     - 7.55, 8.55, 2.76, 0.68 mW
     - 5.74, 8.60, 2.30, 0.68 mW
     - 5.78, 8.49, 2.41, 0.69 mW
   * - static IR drop (estimate)
     - 2.73%
     - 2.40%
     - 2.39%
   * - SLVT share
     - 8.81%
     - 7.43%
     - 10.06%
   * - clock latency, skew and port skew at SS, clock slew at TT
     - 176.6, 25.5, 10.8, 32.7 ps
     - 196.0, 25.5, 10.4, 27.7 ps
     - 195.2, 19.6, 11.0, 26.4 ps
   * - router markers, judged deck markers
     - 0, 0
     - 0, 0
     - 0, 0 (17,074 in rules that stock blocks also break)
   * - mutants caught, all and control
     - 100%, 95%
     - 100%, 95%
     - 100%, 95%

Area by class, from ``make area_report`` of the release run:

.. code-block:: text

   by class (um2)                            floorplan           routed       difference
                                        cells     area   cells     area   cells     area
   registers                             4419   1612.5    4419   1615.0      +0     +2.4
   clock gates                            125     32.8     125     37.2      +0     +4.4
   inverters                             6011    266.8    7209    326.5   +1198    +59.7
     of them behind register QN          2065     91.8    2068     93.2      +3     +1.4
       QN read directly too              1628     72.2    1579     70.8     -49     -1.4
       only to register inputs, ports     143      6.3      70      3.1     -73     -3.2
       only to logic through it           294     13.3     419     19.4    +125     +6.1
   buffers                                 48      5.6     667     57.1    +619    +51.5
   logic                                19003   2684.0   19063   2691.0     +60     +7.0
   hold buffers                             1      0.1     156     14.0    +155    +13.9
   clock-tree buffers                       0      0.0     318     55.1    +318    +55.1
   scan-enable tree                         0      0.0     205     23.4    +205    +23.4

   standard cells                       29607   4601.8   32162   4819.2   +2555   +217.4

   table macros                             4   1123.6       4   1123.6      +0     +0.0
   delay macro                              1    234.1       1    234.1      +0     +0.0
   tap cells                             2079     60.6    2079     60.6      +0     +0.0
   filler cells                             0      0.0   16670    346.5  +16670   +346.5
   decap cells                              0      0.0   19588   3555.8  +19588  +3555.8

   core area from the rows (um2)               10946.1          10946.1
   utilization, cells and macros                54.44%           56.43%           +1.99%
   utilization with tap cells                   55.00%           56.98%           +1.99%

Power by unit, from ``make power_report`` of the release run:

.. code-block:: text

   unit                                                  registers    logic    other    total  (mW)
   table macros (Liberty part)                               0.000    0.000   17.801   17.801
   lanes: Volterra sections                                  3.807    6.120    0.000    9.927
   delay macro (Liberty part)                                0.000    0.000    2.832    2.832
   clock tree buffers                                        0.000    0.000    2.129    2.129
   lanes: table units                                        1.019    0.708    0.000    1.727
   lanes: estimate and residual                              0.275    0.765    0.000    1.040
   lanes: sample slots, flags and residual registers         0.426    0.166    0.000    0.592
   delay line                                                0.250    0.272    0.000    0.522
   ring node and mailbox                                     0.117    0.197    0.000    0.314
   pin registers, reset and sweep                            0.167    0.069    0.000    0.236
   output ports                                              0.000    0.143    0.000    0.143
   hold buffers                                              0.000    0.000    0.049    0.049
   unloaded logic                                            0.000    0.000    0.000    0.000
   all cells and macros (Liberty)                                                      37.314

Each macro's clock pin against the mean arrival at its unit's registers,
from ``make gate_timing`` of the release run (ps):

.. code-block:: text

   SS
     u_delay.u_ram.u_macro                         rclk  pin  193.5  gate  153.6  registers  215.2  in setup  217.4  hold  96.1  read  358.8
     u_lane[0].u_pair.u_table.u_ram.u_macro        rclk  pin  192.2  gate  152.6  registers  213.1  in setup  383.3  hold 125.0  read  595.8
     u_lane[1].u_pair.u_table.u_ram.u_macro        rclk  pin  194.3  gate  154.4  registers  214.9  in setup  308.9  hold 100.3  read  590.7
     u_lane[2].u_pair.u_table.u_ram.u_macro        rclk  pin  194.7  gate  154.6  registers  216.4  in setup  331.7  hold 115.3  read  586.1
     u_lane[3].u_pair.u_table.u_ram.u_macro        rclk  pin  183.3  gate  145.2  registers  210.8  in setup  377.9  hold 113.9  read  587.5

So every macro is clocked 21 to 28 ps ahead of its registers at SS, where
1.1 clocked them 35 to 48 ps after.

Worst paths
===========

The five worst setup endpoints at SS in ``func`` lie in the X1 weight
multiply, from a weight register to the top bits of ``weighted_x2``, and in
the X2 adder tree, which follows within a few picoseconds.

.. list-table:: Setup at SS, func
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
     - Unit
   * - +37.8
     - ``u_lane[2].u_pair.u_volterra.product[8].weight[3]``
     - ``u_lane[2].u_pair.u_volterra.weighted_x2[8][21]``
     - X1 multiply
   * - +40.0
     - ``u_lane[0].u_pair.u_volterra.product[9].weight[7]``
     - ``u_lane[0].u_pair.u_volterra.weighted_x2[9][20]``
     - X1 multiply
   * - +40.7
     - ``u_lane[1].u_pair.u_volterra.product[0].weight[6]``
     - ``u_lane[1].u_pair.u_volterra.weighted_x2[0][21]``
     - X1 multiply
   * - +40.8
     - ``u_lane[1].u_pair.u_volterra.weighted_x2[1][4]``
     - ``u_lane[1].u_pair.u_estimate.volterra_rounded_x3[14]``
     - X2 adder tree
   * - +41.0
     - ``u_lane[2].u_pair.u_volterra.product[1].weight[10]``
     - ``u_lane[2].u_pair.u_volterra.weighted_x2[1][20]``
     - X1 multiply

In ``shift`` the worst path is the mailbox crossing from
``u_ring.mb_addr[0]`` to ``u_mailbox.addr[0]`` at +723.1 ps under its 1 ns
bound.

Hold at FF is no longer limited by the tables: with the macros clocked
ahead of their registers, the worst ends are scan links from a flop's QN to
the next flop's SI, and the core reset's pin register.

.. list-table:: Hold at FF, func
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
     - Unit
   * - +5.0
     - ``u_mailbox.step_t[2]``
     - ``u_lane[0].u_pair.u_table.write_valid`` (SI)
     - scan link, mailbox to lane 0
   * - +5.7
     - ``u_lane[1].u_pair.u_volterra.product[2].weight[10]``
     - ``u_lane[1].u_pair.res[3]`` (SI)
     - scan link in lane 1
   * - +6.1
     - ``u_lane[1].u_pair.u_volterra.product[2].weight[13]``
     - ``u_lane[1].u_pair.u_table.base_u0[15]`` (SI)
     - scan link in lane 1
   * - +6.9
     - ``u_lane[0].u_pair.u_volterra.product[8].half_x1[3]``
     - ``u_lane[1].u_pair.u_table.entry_x2[0]`` (SI)
     - scan link, lane 0 to lane 1
   * - +6.9
     - ``rst_core_n``
     - ``accept`` (D)
     - core reset input

These lines come from the sign-off's timing reports of the release run
(``timing/func/SS/setup.rpt``, ``timing/shift/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``), which list a few paths for each path group.

Not checked
===========

- The activity of the power check comes from a run without cell delays.
- Nothing here times the chip's top with the block's views.
- The sign-off's RTL check rests 968 of its 14,069 compare points on 20,000
  random cycles; ``make equivalence`` in CI proves the placed netlist equal
  to the RTL in full.
