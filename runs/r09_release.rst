=====================
r09: release run, 1.0
=====================

The release run started from a clean clone of commit 0055d35, with
an empty build folder and an empty HOME. ``make signoff`` built everything
from synthesis to GDS, ran the ECO stage, wrote and checked the hand-off
views, ran the own checks and the whole sign-off, and then counted the hold
buffers. It took 20.3 minutes. ``signoff run signoff/lesath_nlec.toml
--release`` then ran on the same build, with an output folder of its own,
and took 13.7 minutes. The layout, and every sign-off figure, is
the same as in r08.

.. code-block:: text

   make signoff:
   PASS rtl, lef, lib func SS/TT/FF, lib shift SS/TT/FF, corner order func/shift, verilog
   FAIL lef: LEF missing_pin.lef: 1 port(s) missing, first ['fir_rx_sample[17]']        (bad input)
   FAIL lib shift SS: Liberty lesath_nlec_shift_SS.lib: scan_in[3] lacks hold_rising, setup_rising against clk_core        (bad input)
   SCAN FLUSH PASS: 9 chains of 532 531 531 531 531 531 531 531 94 flops
   XCHECK PASS: RTL and final netlist, resets core ring both
   VT SHARE PASS: SLVT 8.81% of cells, cap 25%
   SIGNOFF PASS lesath_nlec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run --release:
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS lesath_nlec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that do not apply have nothing to judge here: nothing is frozen
against a start database, the kit has no antenna rules, no committed view is
rebuilt and compared, the block holds no hardened block of its own, and no
project fault is listed.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
   * - setup slack at SS, func and shift
     - +35.2 ps, +783.6 ps
   * - hold slack at FF, TT and SS
     - +4.4 ps, +8.8 ps, +13.4 ps
   * - hold buffers (tree, global route, ECO)
     - 247 (172, 10, 65)
   * - synthesized cells, placed cells, cell area
     - 30,569, 32,505, 4,746.0 um2
   * - utilization, routed
     - 56.32%
   * - power on the workload at TT, of it in the macros (estimates)
     - 61.5 mW, 42.6 mW
   * - static IR drop (estimate)
     - 2.73%
   * - SLVT share
     - 8.81%
   * - clock latency, skew and port skew at SS, clock slew at TT
     - 176.6 ps, 25.5 ps, 10.8 ps, 32.7 ps
   * - router markers, judged deck markers
     - 0, 0
   * - mutants caught, all and control
     - 100%, 95%

Worst paths
===========

All five worst setup endpoints at SS in ``func`` lie in the X1 weight
multiply of the Volterra products, from a half-product register
``half_x1`` to the top bit of ``weighted_x2``, in lanes 0, 1 and 2. The
lanes are alike, so their margins differ only by placement.

.. list-table:: Setup at SS, func
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
     - Unit
   * - +35.2
     - ``u_lane[1].u_pair.u_volterra.product[6].half_x1[1]``
     - ``u_lane[1].u_pair.u_volterra.weighted_x2[6][21]``
     - X1 multiply
   * - +35.2
     - ``u_lane[2].u_pair.u_volterra.product[4].half_x1[0]``
     - ``u_lane[2].u_pair.u_volterra.weighted_x2[4][21]``
     - X1 multiply
   * - +36.5
     - ``u_lane[0].u_pair.u_volterra.product[5].half_x1[0]``
     - ``u_lane[0].u_pair.u_volterra.weighted_x2[5][21]``
     - X1 multiply
   * - +39.7
     - ``u_lane[2].u_pair.u_volterra.product[7].half_x1[0]``
     - ``u_lane[2].u_pair.u_volterra.weighted_x2[7][21]``
     - X1 multiply
   * - +40.6
     - ``u_lane[0].u_pair.u_volterra.product[6].half_x1[0]``
     - ``u_lane[0].u_pair.u_volterra.weighted_x2[6][21]``
     - X1 multiply

.. code-block:: text

   Startpoint: u_lane[1].u_pair.u_volterra.product[6].half_x1[1]$_DFF_P_
   Endpoint: u_lane[1].u_pair.u_volterra.weighted_x2[6][21]$_DFF_P_
     0.1860 ^ u_lane[1].u_pair.u_volterra.product[6].half_x1[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
     0.2511 v u_lane[1].u_pair.u_volterra.product[6].half_x1[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     0.4442 v _53180_/CON (FAx1_ASAP7_75t_L)
     0.5746 v _53206_/SN (FAx1_ASAP7_75t_L)
     0.8457 v _53303_/Y (MAJx2_ASAP7_75t_L)
     1.0931 ^ u_lane[1].u_pair.u_volterra.weighted_x2[6][21]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
     1.1540 ^ u_lane[1].u_pair.u_volterra.weighted_x2[6][21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    -0.0300   clock uncertainty
     0.0225   clock reconvergence pessimism
    -0.0182   library setup time
     0.0352   slack (MET)

The other units keep far more. In our own timing of the same layout at SS on
sign-off's parasitics, the table loop in U0 (to ``u_table.write_entry``) kept
+123.8 ps, the macro inputs +217.8 ps (the delay buffer's read address), the
macro outputs +450.2 ps, the ``fir_`` inputs +378.6 ps and the ``ffe_``
outputs +205.6 ps, which the sign-off's own ``vclk_ffe`` group also gives.

The margin is set by the multiply's adder tree. Of the 23 gates on the path,
eight are FAx1 full adders and five majority gates, and FAx1 takes 27 to
86 ps a stage at SS. The next step to widen it would be to keep the
synthesis from mapping the X1 multiply onto FAx1, so that its compressors
are built from MAJ and XOR gates, or to recode the 8-bit half product so
that the tree has fewer rows. Both change only the netlist of
``nlec_volterra``, and the X1 stage keeps its one cycle.

In ``shift`` every clock runs at 100 MHz, so the worst path is a mailbox
crossing under its 1 ns bound:

.. list-table:: Setup at SS, shift
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
     - Unit
   * - +783.6
     - ``u_ring.mb_wdata[7]`` (``clk_ring``)
     - ``u_mailbox.wdata[7]`` (``clk_core``)
     - mailbox crossing, ``set_max_delay`` 1 ns

The worst hold endpoints at FF are scan shift paths, from a flop's QN to the
next flop's SI on another clock branch (``runs/r08_hold_repair.rst``). They
are the same in ``func`` and ``shift``, because the scan inputs keep their
hold checks in both modes.

.. list-table:: Hold at FF
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
     - Unit
   * - +4.4
     - ``u_lane[1].u_pair.u_estimate.sample_x3[13]``
     - ``u_lane[3].u_pair.u_volterra.product[7].half_x3[0]`` (SI)
     - scan shift
   * - +4.4
     - ``u_lane[3].u_pair.u_table.write_entry[14]``
     - ``u_lane[2].u_pair.u_volterra.product[8].weight[13]`` (SI)
     - scan shift
   * - +4.6
     - ``u_lane[3].u_pair.u_estimate.sample_x3[9]``
     - ``u_lane[3].u_pair.u_volterra.product[9].half_x2[6]`` (SI)
     - scan shift
   * - +4.7
     - ``u_lane[2].u_pair.u_volterra.product[3].half_x2[3]``
     - ``u_lane[2].u_pair.u_volterra.product[3].weight[0]`` (SI)
     - scan shift
   * - +4.8
     - ``u_lane[2].u_pair.u_volterra.product[9].half_x1[7]``
     - ``u_lane[2].u_pair.u_volterra.product[4].half_x3[5]`` (SI)
     - scan shift

.. code-block:: text

   Startpoint: u_lane[1].u_pair.u_estimate.sample_x3[13]$_DFF_P_
   Endpoint: u_lane[3].u_pair.u_volterra.product[7].half_x3[0]$_DFF_P_
     0.0952 ^ u_lane[1].u_pair.u_estimate.sample_x3[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.1280 v u_lane[3].u_pair.u_volterra.product[7].half_x3[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
     0.0747 ^ u_lane[3].u_pair.u_volterra.u_gate_x3.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     0.1183 ^ u_lane[3].u_pair.u_volterra.product[7].half_x3[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.0080   clock uncertainty
    -0.0091   clock reconvergence pessimism
     0.0064   library hold time
     0.0044   slack (MET)

The worst hold path of the ``clk_ring`` group runs from ``rst_ring_n`` to
``u_ring.rst_n_pin``, at +6.2 ps.

Hold buffers
============

``make hold_report`` and ``make hold_account`` at the end of ``make
signoff`` gave the same counts and slacks as in r08: 247 hold buffers, of
which 141 serve input ports (108 at ``fir_``, 23 at ``scan_in``, 9 at
``ring_``, 1 at ``rst_ring_n``) and 106 scan or register ends. Without its
chain, every register end and 73 of the 75 port ends would fall under the
ECO's 5 ps margin at FF.

Not run
=======

No top-level timing run has read the hand-off views. The own proof of the
equivalent mutant 100 is not part of this run (``runs/r08_hold_repair.rst``).
