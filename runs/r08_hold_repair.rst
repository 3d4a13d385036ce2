=============================
r08: hold repair at its cause
=============================

Run r07 signed off with 1,723 hold buffers in a block of 33,971 placed cells.
We counted them by the stage that added them and by the class of endpoint
that each chain feeds (``make hold_report``), then timed the tree's database
with its hold buffers taken out, at each corner alone and at both together
(``make hold_causes``). Three causes came out, and each is fixed where it
arises. The layout of this run is the one that the release run repeats.

Where the buffers came from
===========================

.. list-table:: Hold buffers added by each stage, by the class of their chain
   :header-rows: 1

   * - Stage
     - r07 input port
     - r07 output port
     - r07 macro pin
     - r07 register
     - r08 input port
     - r08 output port
     - r08 macro pin
     - r08 register
   * - clock tree
     - 223
     - 21
     - 8
     - 440
     - 135
     - 0
     - 0
     - 37
   * - global route
     - 183
     - 5
     - 1
     - 325
     - 1
     - 0
     - 0
     - 9
   * - ECO
     - 29
     - 49
     - 6
     - 433
     - 5
     - 0
     - 0
     - 60
   * - total
     - 435
     - 75
     - 15
     - 1,198
     - 141
     - 0
     - 0
     - 106

A chain counts as an input port's when it starts at the port, also behind
port buffers and repeaters, and as an output port's or a macro's when it
ends there. In r07 the register class held 917 buffers at scan inputs (SI)
and 163 at D pins.

**Latency of the virtual clocks.** The neighbour clocks take the mean clock
arrival at our registers as their source latency. A virtual clock holds one
window for all corners, so the flow's two-corner sessions gave it the fast
corner's early latency and the slow corner's late one. The slow corner then
launched the ``fir_`` and ``ring_`` inputs about 70 ps early, and the fast
corner captured the ``ffe_`` outputs about 70 ps late. Sign-off times one
corner at a time and sees neither. On r07's tree database without its hold
buffers, at a margin of 0:

.. code-block:: text

   == slow fast (as the flow read it): 137 endpoints under 0 ps
     input port   fir_              56   worst   -74.0 ps
     input port   ring_              9   worst   -34.3 ps
     output port  ffe_              32   worst   -18.3 ps
   == fast alone: 101 endpoints under 0 ps
     input port   fir_              53   worst   -11.8 ps
     input port   ring_              8   worst    -4.1 ps
   == slow alone: 22 endpoints under 0 ps
     input port   fir_               4   worst    -0.7 ps

The constraints now time these ports, in a session with several corners,
against the register nearest the mean arrival (``at_mean_arrival``), which
each corner reaches with its own latency. A session with one corner, as
sign-off's, keeps the virtual clocks. The reference register is read at its
early or late edge rather than midway, which is about 9 ps more pessimistic
at FF. With the new constraints the same database shows 103 endpoints,
``fir_`` at -20.4 ps and no output port.

**Padding of ends that met the margin.** The router's hold repair keeps
slack in hand at ends that already meet the hold margin. The ECO of r07
found 38 endpoints under its 10 ps margin and added 517 buffers, 340 of them
at scan inputs, while its worst hold slack stood above the margin from the
fifth pass on. The global route did the same with 514 buffers for 71
endpoints. The tool layer now asks the repair to pad only the ends that miss
(``tools/README.rst``).

**Margins on estimates.** The tree and the global route repaired hold to
10 ps on estimated wires, and the ECO again to 10 ps on extracted ones.
Hold is now repaired to zero at the tree and the global route, and to 5 ps
in the ECO, as the allowance for the chip's flat timing.

After the fixes
===============

The clock tree stage found 102 endpoints under zero, the global route 9 and
the ECO 77 under its 5 ps margin, and the three added 172, 10 and 65
buffers. ``make hold_account`` then timed every end of a hold chain at SS and
at FF on sign-off's parasitics of this layout, one corner a session, and
subtracted the chain's early delay to estimate the slack without it.

.. code-block:: text

   corner   class         ends  buffers  slack min   median  without min   median    max  at margin
   slow     input port      75      141       30.4     53.6        -37.5     10.6   37.7          9
   slow     register       104      106       26.6     42.7         -7.1      9.9   34.6         32
   fast     input port      75      141        7.9     15.8        -30.9     -7.0   11.0         73
   fast     register       104      106       10.1     15.1         -9.7     -0.6    4.3        104
   'at margin': ends whose slack without their chain is under 5.0 ps

Without their chain, 73 of the 75 port ends and 63 of the 104 register ends
would miss hold at FF outright, and the other 41 register ends would fall
under the ECO's 5 ps margin. The last two port ends (``rx_sample[46]`` and
``rx_sample[47]``, one buffer each) would keep 11 ps at FF and 37 ps at SS.
They are the cost of the pessimistic reading of the reference register in
the flow.

What is left has a cause of its own. The register group is all scan shift:
a chain ordered by location passes between flops on different clock
branches, so the capture flop can be clocked some 20 ps after the launch
flop, as in the worst hold path below, whose capture flop sits behind a lane
clock gate. The port group serves the ``fir_`` and ``scan_in`` inputs,
whose minimum delay of 0 counts from the mean arrival while some port
registers are clocked later than the mean. Ordering each chain by clock
branch as well as by location would remove most of the first group. The
second follows from the budgets.

.. code-block:: text

   Startpoint: u_lane[1].u_pair.u_estimate.sample_x3[13]$_DFF_P_
   Endpoint: u_lane[3].u_pair.u_volterra.product[7].half_x3[0]$_DFF_P_
      0.0952 ^ u_lane[1].u_pair.u_estimate.sample_x3[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.1280 v u_lane[3].u_pair.u_volterra.product[7].half_x3[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
      0.0747 ^ u_lane[3].u_pair.u_volterra.u_gate_x3.u_icg/GCLK (ICGx1_ASAP7_75t_R)
      0.1183 ^ u_lane[3].u_pair.u_volterra.product[7].half_x3[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.0044   slack (MET)

Before and after
================

Both runs ran the whole sign-off on the same placement. r08's figures come
from ``signoff run`` with ``--out build/checks/r08``, whose only failure was
the check of the recorded figures, since ``runs/signoff.csv`` still held
r07's. A second whole run with ``--record`` wrote r08's figures into that
file and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - hold buffers (tree, global route, ECO)
     - 1,723 (692, 514, 517)
     - 247 (172, 10, 65)
   * - placed cells, cell area
     - 33,971, 4,857.6 um2
     - 32,505, 4,746.0 um2
   * - utilization, routed
     - 57.33%
     - 56.32%
   * - setup slack at SS, func and shift
     - +32.5 ps, +785 ps
     - +35.2 ps, +784 ps
   * - hold slack at FF and at SS
     - +12.3 ps, +27.0 ps
     - +4.4 ps, +13.4 ps
   * - SLVT share
     - 9.36%
     - 8.81%
   * - power, IR drop (estimates)
     - 61.9 mW, 2.74%
     - 61.5 mW, 2.73%
   * - clock latency, skew, port skew at SS
     - 176 ps, 25.7 ps, 10.6 ps
     - 177 ps, 25.5 ps, 10.8 ps

Hold at FF now has 4.4 ps, under the ECO's 5 ps, because the ECO extracts its
own parasitics and reads hold 0.6 ps better than sign-off does.

Mutants in the SEL write guard
==============================

Two control mutants had survived since r06, both on the guard that lets a
mailbox SEL write reach a lane's Volterra section (``rtl/nlec_lane.sv``,
line 150). They are two different changes. Mutant 98 inverts
``~register_done`` in lane 1, so the guard becomes ``select_access &
acc_write & register_done``. Mutant 100 sticks ``register_done`` at 0 in
lane 2, so the guard becomes ``select_access & acc_write``.

A SEL access holds ``acc_req`` high for two cycles. In the first,
``register_done`` is low and SEL takes the data at the closing edge c. In the
second, the mailbox raises the acknowledge at edge c+1. The mailbox copies
its payload only when idle and raises ``acc_req`` only while it serves a
lane, so address, data and command are the same in both cycles.

Mutant 100 is equivalent. It adds a write at c+1, and at every edge of an
access that a low core ready stalls. In each such cycle ``register_done`` is
high, so the cycle before wrote the same data into the same SEL with no reset
between. We proved this with SymbiYosys on scratch copies of the RTL with the
assertions added, which are not kept in the repository. The mailbox holds
the access fields in the cycle after one with ``acc_req`` high (by
induction), and the lane, given that, holds the addressed SEL equal to the
data whenever a write meets ``register_done`` high. As controls, dropping the
assumption gave a counterexample at step 2, and letting the mailbox copy its
payload outside idle broke the property at step 6. Random differential runs
of the RTL against a copy with the mutant (eight seeds of 300,000 core
cycles, 351 SEL writes to lane 2, 330 core resets) showed no difference at
any port or in any SEL. The sign-off's own proof of the mutant runs out of
time, so the check still lists it as a survivor.

Mutant 98 is not equivalent, and the earlier note that no port shows it was
wrong. It moves the write to c+1, so for one cycle SEL keeps its old value
and a sample that enters the lane in cycle c takes its product from the old
selection, which shows on ``ffe_res``. The bench accepted any landing edge up
to the cycle in which it read DONE. At 8 ns the ring edge that first samples
the acknowledge comes one to two core cycles after it rises, so c+1 stays
inside that bound. The mailbox run now ends with twelve SEL writes under
full-rate traffic with the ring clock at 6.99 ns, each followed one idle
cycle later by a status read. When DONE is already set in that read, the
write must have landed before the core edge at or before the ring edge that
took the read. The run fails if fewer than six writes get that bound, so the
check cannot pass idle. Copies of the RTL with mutant 98 applied in any lane
fail both mailbox runs at the first write to that lane:

.. code-block:: text

   BENCH FAIL write of 1010 (data 0000) between cycles 50789 and 50832 fits no landing edge: cycle 50837: residual -2543 -367 -1502 -5494, model -2543 1569 -1502 -5494

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - mutants caught, all and control
     - 100%, 90%
     - 100%, 95%
   * - mutant 98, mutant 100
     - survived, survived
     - caught by ``test=mailbox``, survives (equivalent)

Not checked
===========

The proof of mutant 100 and the differential runs were made outside the
repository and are not repeated by any target. The ring clock of 6.99 ns in
the last section of the mailbox run lies outside the interface's 125 MHz. The
block's function does not depend on the ratio of its two asynchronous
clocks, but its timing is signed off at 8 ns only.
