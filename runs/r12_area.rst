==========================================
r12: area and power in the frozen outline
==========================================

Release 1.1 (run r11) put its clock gates, slots and power-weighted synthesis
inside 1.0's outline (152.28 x 76.14 um), which was sized at 54% utilization
with scan flops. Its floorplan came to 56.20%, and the power outside the
macros to 16.64 mW against a goal of 16.5 mW. This record splits the cell
area by class and unit, gives each measure with its cause and its expected
and measured saving in area and power, and names what was tried and missed.
Area figures are ``make area_report`` on the floorplan DEF (after the scan
swap and the floorplan's repair, the DEF that the floorplan check reads) and
on the sign-off DEF. Power figures are the sign-off's power check (``signoff
run --only power``) on the routed block of each trial, on the bench's
``test=workload`` run at TT. Every trial ran at the release run's pinned
thread count of 8.

Where the area went
===================

``make area_report`` classes each standard cell by name and master, and
shares a logic cell's area among the units that its outputs reach, as the
power report does. Releases 1.0 and 1.1 at the floorplan:

.. code-block:: text

   by class (um2)                        1.0 (r09)        1.1 (r11)       difference
                                      cells     area   cells     area
   registers                           4343   1583.7    4419   1611.8        +28.1
   clock gates                           72     18.9     125     32.8        +13.9
   inverters                           6966    310.9    6540    289.4        -21.5
     of them behind register QN        3016    133.4    2204     97.6        -35.9
       QN read directly too            1596     70.6    1572     69.5
       only to register inputs, ports   847     37.0     143      6.3
       only to logic through it         573     25.8     489     21.8
   buffers                                9      0.7      67      6.2         +5.5
   logic                              19187   2638.0   20871   2854.1       +216.1
   standard cells                     30577   4552.2   32023   4794.4       +242.2
   utilization, cells and macros             53.99%           56.20%

   by unit (um2)                               1.0      1.1   difference
   lanes: Volterra sections                 3407.7   3602.4       +194.7
   lanes: sample slots, flags and residual   135.5    176.7        +41.2
   lanes: table units                        357.7    369.2        +11.6
   ring node and mailbox                     194.4    202.5         +8.1
   delay line                                 93.1     96.3         +3.2
   lanes: estimate and residual              322.3    303.6        -18.6

Almost all of 1.1's extra area is logic in the Volterra sections, 178.5 um2
of it, where the AND-OR selects that read the product slots one-hot replaced
wider cells (AO22, AO222 and OA222 grew, AO332, AO32 and OA332 shrank). The
sample slots added 40.7 um2 of registers and gates, and the slots took
22.3 um2 of stage registers out of the estimate units. Of the 242 um2, 234
come from synthesis and 8 from the floorplan's own timing repair, which in
1.1 sized 3,150 cells up.

Inverters behind the flops
--------------------------

ASAP7's flops have only a QN output, so a register whose value the logic
reads true has an inverter behind it. The report sorts these inverters by
what else reads the QN and what the inverter drives:

- **QN read directly too** (1,572 in 1.1). The logic reads both
  polarities, for example the weight bits in the weight multiply and the
  update. Storing the complement would only move the inverter to the other
  side. A trial synthesis with the weights, SEL and X1 products stored
  complemented kept an inverter behind 1,043 of those 1,120 flops.
- **Only to register inputs and ports** (143). These are copies whose
  polarity the RTL could choose: ``rx_sample`` into the sample slots,
  ``res`` and ``out_data`` into their output ports, and a few table indices.
  At most 6.3 um2 and about 0.03 mW.
- **Only to logic through the inverter** (489). Storing the complement
  lets the logic read QN, but the inverter mostly stays as a buffer for its
  fan-out of 4 to 14, which a DFFHQNx1 output would drive slower.

In 1.0 the product stages were copies, and 847 inverters stood between
them. The slots of 1.1 already took those out. So the 3,016 inverters of 1.0
(3,134 after routing) are no longer where the area is, and the copies that
remain are worth too little to take out of the frozen RTL, which keeps its
register names and its polarity for the sign-off's checks.

Measures
========

Synthesis
---------

The synthesis of 1.1 ran at its default effort with a power weight of 1,
and priced SLVT a quarter above its LVT and RVT twins. Its estimate of the
layout met the 1000 ps clock with 3 ps to spare, so it sized late paths up.
Trials of the synthesis alone, on the same RTL (area by its own count,
macros included):

.. list-table::
   :header-rows: 1

   * - Trial
     - Effort
     - Power weight
     - SLVT price
     - Cells
     - Area (um2)
   * - r11
     - medium
     - 1
     - 0.25
     - 32,008
     - 5,793.9
   * - p0
     - medium
     - none
     - 0.25
     - 31,379
     - 5,735.6
   * - hp1
     - high
     - 1
     - 0.25
     - 31,014
     - 5,705.9
   * - hp0
     - high
     - none
     - 0.25
     - 30,483
     - 5,664.4
   * - mp1
     - max
     - 1
     - 0.25
     - 30,682
     - 5,684.8
   * - mp0
     - max
     - none
     - 0.25
     - 30,034
     - 5,635.9
   * - mp0, 4 tries
     - max
     - none
     - 0.25
     - 30,024
     - 5,628.5
   * - lp1
     - max
     - none
     - 0.1
     - 29,587
     - 5,598.8
   * - lp0
     - max
     - none
     - 0.04
     - 29,585
     - 5,585.7

The power weight cost 41 to 58 um2 at every effort. Four of these were laid
out and routed:

.. list-table::
   :header-rows: 1

   * - Trial
     - Floorplan
     - Route
     - Setup, SS
     - Outside macros (mW)
   * - hp1
     - 55.32% (estimate)
     - 1 track over on M2 after global route
     -
     -
   * - hp0
     - 54.94% (estimate)
     - clean
     - +31.4 ps
     - 16.65
   * - mp0
     - 54.75%
     - clean
     - +29.9 ps
     - 16.63
   * - lp0
     - 54.22% (estimate)
     - 1 track over on M2 after global route
     -
     -
   * - lp1
     - 54.44%
     - clean
     - +30.3 ps
     - 16.60

The estimates are the floorplan script's sum of the netlist's cells and the
scan growth, which comes out 0.07 to 0.10 points under the floorplan check.
Setup is the sign-off's at SS in ``func`` on the main flow's layout, before
the ECO. Without the power weight the block drew the same power as r11
(16.64 mW) within 0.05 mW at high and highest effort, so the weight no
longer pays once area counts. At a tenth, SLVT takes 5.2% of the cells in
synthesis and 9.75% after routing, against the cap of 25%. Its leakage is
at TT a few microwatts, because leakage is 0.68 mW and 0.64 mW of it sits
in the macros.

The global route of hp1 and lp0 left one track over the adjusted capacity of
one M2 edge, where the router stops since real tracks are free there; the
flow stops on it before detailed routing. The edge of lp0 lies on the
mailbox's read logic at the die's centre, where the read data of the four
lanes meet. lp1 (effort max, no power weight, SLVT at a tenth) routes with
no overflow and meets the utilization target, so it is the synthesis of
release 1.2.

Power
=====

The area measures left the power where it was: 16.60 mW outside the macros
for lp1 against 16.64 mW in r11, which is within the spread of 0.19 mW that
``runs/r10_power.rst`` found between two near-identical layouts. On lp1 the
logic outside the macros splits by the registers that it feeds (the power
report's rule) into 3.60 mW in front of the weighted products (the X1
multiplies), 1.42 mW in front of the weights (the U0 update and the slot
select), 0.95 mW in front of the X0 products and 0.65 mW in the X2 adder
tree, of 8.44 mW in all. The registers of the Volterra sections draw 3.8 mW,
of it 1.64 mW in the 880 weighted-product flops. Every one of these works on
each symbol, and the symbols fill four cycles of five.

Trials that did not lower the power, each on lp1's synthesis settings:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Floorplan
     - Outside macros (mW)
   * - rvt
     - flops from RVT in synthesis instead of LVT, so that repair raises only
       the late ones
     - 54.57% (estimate)
     - 16.62
   * - order
     - the weight multiply written as product times weight
     - same netlist, bit for bit
     -
   * - r13
     - the macros' clock gates up the tree on a buffer of their own (see
       ``runs/r13_macro_clocks.rst``)
     - unchanged
     - +0.01 on r11's synthesis, 16.68 on lp1's
   * - icg3
     - as r13 on lp1's synthesis, with ICGx3 for ICGx8DC behind the buffer
     - unchanged
     - 16.73
   * - margin
     - release 1.2 with a setup repair margin of 0 ps instead of 10 from the
       tree on, to take out repair buffers; setup at SS fell from +37.8 to
       +29.7 ps
     - unchanged
     - 16.61

On lp1's synthesis the buffers and larger gates of r13 added 0.07 mW of
clock power, and the block came to 16.68 mW, the figure of release 1.2. The
release takes them for the hold margin at the macros (+5.0 ps at FF against
+3.7 ps) and the 100 hold buffers that they save. With ICGx3 behind the same
buffer the clock tree drew 0.04 mW less, but the block 0.05 mW more, which
shows the spread again. The margin trial, run after the release on its layout,
drew 0.07 mW less, within the same spread, so the release keeps its 10 ps.

The synthesis meets late paths with RVT flops by larger logic, which costs
the utilization target, and the repair had already left only the flops that
need LVT. The tree's BUFx4 above the leaves serve the drive of the RTL's
ICGx1 gates and the delay of the free registers against the gated ones, and
none of the tree builder's settings or the steps after it removed them at a
gain (``runs/r13_macro_clocks.rst``).

What was not tried: a second power weight on top of the area measures, since
1.1 found weights 1 and 3 within the spread, and any RTL change that adds
cells, since the floorplan keeps only 0.06 points below the top of its
tolerance.
