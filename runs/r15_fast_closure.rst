=============================================
r15: closure of the fast grade at 0.9 ns
=============================================

The fast grade runs ``clk_core`` and its virtual clocks at 0.9 ns with 27 ps
of setup uncertainty, in 1.2's outline and with 1.2's pins. We first timed
1.2's routed layout (run r14) at that period without rebuilding it, to see
where it fails and why, and chose the measures from that. Trials were judged
at the tree and the global route, on 8 threads, and the kept layout went
through the ECO stage and the whole sign-off.

Closure map of 1.2 at 0.9 ns
============================

The sign-off's slack, clocks and SDC checks ran on r14's views with the fast
grade's configuration (a copy pointed at r14's DEF, GDS and netlist). Every
clock, SDC and hold item passed, and one setup item failed::

   fail setup/func/SS: -0.059197 ns (at least 0), u_lane[2].u_pair.u_volterra.product[8].weight[3]$_SDFF_PP0_/QN
        to u_lane[2].u_pair.u_volterra.weighted_x2[8][21]$_DFF_P_/D; 320 of 9681 endpoints miss, by 8.113 ns in all

``make closure_map GRADE=fast`` with ``CLOSURE_DATABASE`` and
``CLOSURE_SPEF_DIR`` set to r14's ECO database and those parasitics timed
the same layout in the router's own timer, one corner a session, and sorted
each endpoint's worst path by class. It reads a few more endpoints under
zero than the sign-off (374 against 320) and the same worst path within
0.7 ps. Setup at SS in the functional mode:

.. code-block:: text

   class                        <0  read   worst   data  cells  nets stages  commonest cells
   X1 multiply                 166   451   -59.9  883.8  880.9   3.2     27  FAx1 8, INVx1 4, MAJx2 4
   X2 adder tree                33    60   -56.3  878.9  873.6   5.1     24  FAx1 7, INVx1 3, OR2x2 2
   U0 weight update            147   560   -43.4  866.9  859.3   7.6     24  INVx1 4, OA332x1 3, OR2x2 2
   X0 product former            27   189   -25.3  844.7  826.0  18.5     18  AO221x1 3, AO32x1 2, OA21x2 2
   other: ring node and mailbox  1    28   -12.0  854.9  836.0  18.7     15  INVx3 3, AO332x1 3, AO221x1 2
   U0 table loop                 0    64    +1.5  827.5  812.6  15.0     21  FAx1 11, INVx1 3, SDFHx2 1
   X3 estimate and residual      0    88   +19.2  805.0  798.2   6.5     22  FAx1 8, INVx1 5, AND2x2 2
   ffe_ outputs                  0    36   +89.3  271.7  237.5  34.4      3  SDFHx1 1, INVx1 1, BUFx3 1
   clock gate enables            0    12  +109.1  611.3  587.6  23.6     11  INVx1 2, SDFHx1 1, OR2x2 1
   macro inputs                  0     2  +120.4  668.5  657.1  11.3     11  AND3x1 3, INVx1 2, SDFHx1 1

``<0`` counts the endpoints under zero and ``read`` those under +150 ps.
``data`` is the worst path's data delay from the launching clock pin, split
into cells and nets. The ``fir_`` inputs, the ``ring_`` ports and the
macros' read data keep more than 150 ps. Hold at FF does not depend on the
period and stayed at +5.0 ps in both modes, worst on the scan links.

This confirms the X1 multiplies (-59.9 ps) and the X2 adder trees
(-56.3 ps) near the -60 ps that the 1.x records lead one to expect. It
refutes the table loop at +27 ps and the ``ffe_`` outputs at +110 ps: the
loop keeps only +1.5 ps and the outputs +89.3 ps. Two classes were not on
the list of expectations at all. The weight update misses by 43.4 ps on 147
endpoints, from the mailbox's ``step_w`` register through the shift and the
add into the weights, and 27 product formers miss by up to 25.3 ps from the
delay line's window.

Every class's worst path is cell delay. Its wires add 3 to 19 ps out of
800 to 880, so the data flow between the Volterra sections and the estimate
is not stretched by the floorplan, and the macro positions and pins stay as
they are. The X1 path runs through 27 cells, eight of them FAx1 full adders
chained carry to carry (21 to 46 ps each at SS), as run r09 found at 1.0
GHz.

Measures
========

Synthesis target
----------------

The floorplan of 1.2 stands at 54.44%, 0.06 points under the top of its
tolerance, so a netlist with more cell area does not fit the outline. Three
netlists of the same RTL (the synthesis's own area, macros included, and
the floorplan check on each; slack from the tree stage before and after its
repair, with the flow's 10 ps setup margin):

.. list-table::
   :header-rows: 1

   * - Synthesis aim
     - SLVT price
     - Cells
     - Area (um2)
     - SLVT
     - Floorplan
     - Tree: before, after repair
   * - 1000 ps (kept: the netlist of 1.2)
     - 0.1
     - 29,587
     - 5,598.8
     - 5.2%
     - 54.41%
     - -51.8, +26.6 ps
   * - 900 ps
     - 0.1
     - 30,613
     - 5,684.0
     - 6.5%
     - 55.19%, fails
     - -66.7, +25.8 ps
   * - 900 ps
     - 0 (free)
     - 30,064
     - 5,632.6
     - 18.4%
     - 54.73%, fails
     - not run

Synthesis at 900 ps took 85 um2 more, and with SLVT at no price still
34 um2, so both broke the utilization target, and neither repaired better
at the tree than the 1.0 GHz netlist. We therefore synthesize the fast grade
at 1000 ps, which gives it the netlist of 1.2 bit for bit, and close it in
the layout. The floorplan's own repair at 900 ps resized a few cells
differently, which took its utilization from 54.44% to 54.41%.

Threshold voltage in the layout repair
--------------------------------------

The router's repair after the tree sizes cells and swaps their threshold
on the late paths. In the kit's SS Liberty an FAx1 in SLVT is 18% faster
than in LVT and 36% faster than in RVT (the rise delay at the smallest slew
and load). The worst X1 path of r14 mixed all three, so moving its LVT and
RVT cells to SLVT was expected to gain well over the 60 ps needed on its
880 ps of cells. Measured at the tree: from -51.8 to
+26.6 ps, with 8,196 cells given another threshold, 1,176 sized up and 484
down, 538 buffers removed and 173 added. The global route's repair went from
+21.5 to +18.2 ps with 1,643 more changes, and the flow's own report on the
routed block gave +24.9 ps, so the ECO stage had no setup to repair.

The cost:

- The SLVT share rose from 10.06% (1.2) to 23.18%, under the cap of 25%.
- Leakage at TT rose from 0.69 to 0.73 mW.
- Hold at FF is +4.5 ps against 1.2's +5.0. The tree's repair added 132
  hold buffers (1.2: 143), 95 of them at the ``fir_`` inputs, where faster
  cells shortened the paths from the pins.
- The worst hold ends are scan links from a weight bit's QN, at +4.6 to
  +5.7 ps in the closure map.
- The cell area at the floorplan is unchanged. After routing it is 4,845.7
  um2 against 1.2's 4,819.2.

The X1 multiply's netlist
-------------------------

Mapping the multiply's compressors onto faster cells than FAx1, or recoding
the 8-bit half product to fewer rows, would shorten the X1 and X2 paths at
their cause. Neither was needed once the repair closed the grade with
+30.3 ps at sign-off, so the RTL and the netlist stay those of 1.2 and the
1.0 GHz grade is not rebuilt.

Floorplan and clock
-------------------

Unchanged. The nets add under 20 ps on every worst path, and X1 and X2
follow each other, so no register has slack on its other side to lend.

Result at sign-off
==================

The kept layout went through the ECO stage and ``make signoff GRADE=fast``,
and then ``signoff run signoff/lesath_nlec_fast.toml --record``, which gave
SIGNOFF PASS and wrote the grade's figures into ``runs/signoff.csv``. The
first ``make signoff GRADE=fast`` had failed the power check, because the
workload named ``test=workload``, which is no run of the fast grade's
bench. Each grade's configuration now names its own workload run.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power, ir, drc, lvs, routing, rtl, equiv, gatesim, mutants, coverage, bench
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS lesath_nlec_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 timed at 0.9 ns
     - Fast grade
   * - setup slack at SS, func
     - -59.2 ps
     - +30.3 ps
   * - endpoints under zero (closure map)
     - 374
     - 0
   * - worst X1, X2, weight update, table loop (closure map)
     - -59.9, -56.3, -43.4, +1.5 ps
     - +29.8, +33.5, +49.8, +83.2 ps
   * - worst X1 path: data delay, cells, stages
     - 883.8 ps, 27
     - 795.7 ps, 23
   * - hold slack at FF, TT and SS
     - +5.0, +10.6, +15.0 ps
     - +4.5, +9.4, +15.4 ps
   * - SLVT share
     - 10.06%
     - 23.18%
   * - power, outside the macros (goals 61.0, 19.5 mW)
     - not measured
     - 56.91, 19.05 mW

The power figures are estimates from the bench's workload run at TT. Their
activity comes from a simulation without cell delays, so glitch power, most
of it in the X1 multiplies, is not in them.
