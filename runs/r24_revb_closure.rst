================================================
r24: revision B of the 1.0 GHz grade, closure
================================================

Revision B (``make REVISION=b``, sign-off name ``lesath_nlec_b``) laid out
release 1.4's RTL in the 2:1 block's frozen floorplan, pins, grid and spare
pool, with the 1.0 GHz grade's constraints and the tree's hooks, and a power
recovery after the tree in a session of its own. Each attempt was routed,
taken through the timing ECO and signed off whole with
``signoff run signoff/lesath_nlec_b.toml``. Every run used 8 threads, and a
rerun of attempt 3's settings built its DEF to the same bytes (92ab3e43...).

The recovery's margin
---------------------

``make estimate_delta`` timed the tree's database on placement estimates,
as the recovery times it, against the sign-off's SS parasitics of the
finished layout, both with the hand-off's functional and shift constraints,
at the 50 worst register and macro ends by the estimate. Port ends are left
out: their virtual clocks take their latency from the tree in the sign-off
and not in this session, and on attempt 2 they read 30 ps short on the
estimate alone.

.. code-block:: text

   layout                             mode   estimate  sign-off  largest  mean
   release 1.4, 1.0 GHz (r23 builds)  func    +30.27    +24.96    +9.63   -9.53
                                      shift  +712.62   +708.39   +21.35   -0.02
   square derivative (r23 builds)     func    +30.17    +35.86    -4.62  -15.12
                                      shift  +715.01   +721.30    +4.11   -2.16
   revision B, attempt 2              func    +19.96    +29.79    -9.67  -42.33
                                      shift  +697.91   +692.82   +10.54   -3.11

(largest: the most by which the estimate read an end above the sign-off;
mean: over the 50 ends.) The recovery times only the functional
constraints, and the shift mode's worst ends hold some 700 ps, out of its
reach, so the margin counts the functional rows: 10 ps for the ECO's own
setup margin plus 9.63 ps, rounded up to **20 ps**, committed in
``flow/revb/config.mk``. The margin comes from release 1.4's and the
square's layouts; revision B's own attempt 2 is shown as a check and was
not used. On attempt 2 the estimate read every worst end at least 9.67 ps
below the sign-off.

Attempts
--------

**Attempt 1: the square's recovery as it is.** The router's power recovery
after the tree, down to 20 ps (as ``flow/square/power.tcl``). It took its
only pass back and changed no cell. Five trials on
the tree's database in scratch sessions (a recovery of 50% of the paths,
one without its last steps, power priced on random inputs, a higher price
on power, and a margin of 10 ps) did the same. The sign-off failed only on the power goal: 16.864 mW outside the
macros, release 1.4's figure.

**Attempt 2: sizing and thresholds of our own.** A trial on the same
database showed that the recovery without threshold swaps resized 10,103
cells and stood (router's estimate at SS with default activity 65.5 to
60.4 mW), and that the threshold swap alone found nothing. So the session
(``flow/revb/power.tcl``) now sizes down with the router's recovery, then
takes each LVT or SLVT cell on a timed path to RVT (SLVT to LVT where RVT
is too slow) if the worst slack at its pins stays at 20 ps, flops first,
and undoes swaps on paths that a neighbour's new input load took under the
margin: 8,004 of 15,779 cells swapped, 138 undone, none under the margin
(estimate 59.0 mW, worst setup slack +20.0 ps). A first trial of that loop
without the undo step ended at +16.2 ps.

The global route's setup repair then met 71 ends under the ECO's margin on
its estimate (worst -25.4 ps) by sizing all cells together, as the router
does before detailed routing: 7,755 cells resized, 6,043 of them to another
threshold. Flops in LVT went from 547 to 1,015 and in SLVT from 54 to 337.
Sign-off: 16.155 mW, setup +29.8 ps. We also tried the router's repair
limited to the cells of failing paths after the tree: it repaired nothing
(-83.1 ps stayed), so the tree's repair stays as in release 1.4.

**Attempt 3: no repair at global route.** The same, with
``SKIP_INCREMENTAL_REPAIR = 1``. The ECO after routing found no setup miss
on the flow's extraction (+11.0 ps against its margin of 10) and repaired
hold (-7.4 ps at FF): ``make REVISION=b eco_changes`` counts 36 hold buffers
added and 16 cells sized up, no cell taken to a lower threshold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 1
     - Attempt 2
     - Attempt 3 (kept)
   * - Power on the workload, total and outside the macros (goal 16.5)
     - 52.50, 16.864 mW
     - 51.79, 16.155 mW
     - 51.50, **15.863 mW**
   * - Setup at SS, func
     - +36.7 ps
     - +29.8 ps
     - +22.5 ps
   * - Hold at FF
     - +6.9 ps
     - +5.9 ps
     - +6.5 ps
   * - Cells LVT, RVT, SLVT after the tree's session (taps and spares
       included)
     - 12,047, 16,444, 4,071
     - 7,282, 23,140, 2,556
     - 7,282, 23,140, 2,556
   * - Flops LVT, RVT, SLVT in the final layout
     - 1,131, 2,939, 385
     - 1,015, 3,103, 337
     - 547, 3,854, 54
   * - Standard-cell area, routed
     - 4,875.9 um2
     - 4,777.6 um2
     - 4,773.4 um2
   * - Wire length
     - 208,806 um
     - 211,165 um
     - 211,873 um

The working folder's ``make REVISION=b signoff SIGNOFF_FLAGS=--record`` on
attempt 3 ran the own checks and the recorded sign-off:

.. code-block:: text

   VT SHARE PASS: SLVT 7.74% of cells, cap 25%
   SCAN FLUSH PASS: 9 chains of 542 541 541 541 541 541 541 541 94 flops, 32 spare flops tied off
   FLOORPLAN CHECK PASS   (54.27% at the floorplan, 608 spares and 32 ties)
   OUTLINE COMPARE PASS   (5 macros, 190 pins, 806 rows, 2 power nets against release 1.4's patched DEF)
   PIN COMPARE PASS: 190 pins of lesath_nlec (152.28 x 76.14 um) equal in build/handoff/lesath_nlec.lef
     and build/revb/lesath_nlec_rev_b/lesath_nlec.lef
   HANDOFF CHECKSUMS PASS
   SIGNOFF PASS lesath_nlec_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its other figures: setup at SS, TT and FF +22.5, +243.2 and +307.0 ps, hold
at FF, TT and SS +6.5, +13.3 and +21.9 ps, scan shift setup at SS +708.6 ps,
IR drop 2.38% (VDD) and 2.35% (VSS), clock slew 26.8 ps at TT, port
register skew 12.1 ps at SS, 0 router markers, routed utilization 56.01%
(56.57% with taps). The reports after it:

- ``hold_report``: 163 hold buffers, 127 after the tree, none at global
  route and the route, 36 in the ECO.
- ``hold_account``: at FF the ends behind them hold +9.6 ps (input ports)
  and +13.9 ps (registers) at least.
- ``gate_timing``: at SS the tables' and the delay line's clock pins see the
  clock at 199.6 to 213.9 ps, and their units' registers at 209.8 to
  218.0 ps mean. Lane 3's table is the exception: its pins at 210.4 and
  210.3 ps are 0.6 ps after its registers' mean (0.8 ps at FF), not ahead.
  Hold into the macros is +6.4 ps at FF or more, lane 3's being the worst.
- ``closure_map``: no end under zero; the worst setup class is the X0
  product former (+21.8 ps), then the X1 multiply (+26.5 ps).
- ``eco_changes``: 36 hold buffers added and 16 cells sized up.

Power by unit
-------------

``make REVISION=b power_report`` on attempt 1 (the layout without a
recovery, which equals release 1.4's figure) and attempt 3, in mW:

.. code-block:: text

   unit                                    attempt 1                 attempt 3
                                     registers  logic  total   registers  logic  total
   lanes: Volterra sections              3.856  6.191 10.048       3.715  5.536  9.251
   clock tree buffers                                   2.201                    2.201
   lanes: table units                    1.019  0.714  1.732       1.001  0.683  1.684
   lanes: estimate and residual          0.271  0.763  1.034       0.269  0.687  0.955
   lanes: sample slots, flags, residual  0.435  0.168  0.603       0.430  0.155  0.584
   delay line                            0.261  0.265  0.527       0.249  0.252  0.502
   ring node and mailbox                 0.123  0.182  0.305       0.121  0.169  0.290
   pin registers, reset and sweep        0.166  0.062  0.228       0.164  0.055  0.219
   output ports                                 0.142  0.142              0.133  0.133
   hold buffers                                        0.044                     0.044

The saving, 1.00 mW, is 0.80 mW in the Volterra sections (0.66 mW of it
logic), 0.08 mW in the estimate and the rest spread over the units. The
clock tree's buffers (2.20 mW) and the hold buffers kept their thresholds
and did not change. The tree's buffers are LVT, as the flops' clock pins
and the macros' gates are timed against them; they were not tried in RVT.

Not done
--------

The margin of 20 ps was not lowered on revision B's own figures. The clock
tree's buffers, 2.2 mW, were left as release 1.4 builds them. Power was
read on the sign-off's workload only, from its run without cell delays, so
glitch power is not in any figure.

.. image:: r24_revb_routed.png
