==========================================
r21: two floorplans of the square, placed
==========================================

The square derivative lays out release 1.4's netlist (29,526 cells from
synthesis, equal to the 1.0 GHz grade's ``build/synth`` netlist) in a core of
388 rows, 104.76 um a side, with 1.08 um margins and a die of 106.92 um
(11,432 um2). At the floorplan the design's own cells and macros fill
54.13% of the core (54.78% with the spares). 389 rows would give 53.84%.

Both floorplans keep the plan's first proposal for everything but the table
columns: lanes in quadrants (0 north-west, 1 north-east, 3 south-west,
2 south-east), tables flush with the north and south edges, the delay line
at the west edge at mid-height with its pins east, the 2:1 block's pin
order and edges, and its spare pool on an 8 by 4 grid. They differ in where
the tables stand (``SQUARE_TABLES`` in ``flow/square/config.mk``):

- **quarter**: each table on its quadrant's centre line, pins east, the west
  tables at least 20 um east of the delay line (x 29.6 and 75.9 um);
- **centre**: the tables 20 um apart about the vertical centre line, pins
  facing their own quadrant (west tables R0 at x 34.8 um, east tables MY at
  63.5 um).

Each was built with ``make OUTLINE=square place`` (the centre one with
``BUILD=build/square_centre SQUARE_TABLES=centre``) and measured with
``make OUTLINE=square placement_figures``: setup at SS on placement
parasitics with ideal clocks, then a trial global route with the flow's
layers and capacity cuts. The "reach" rows are the worst setup slack of any
path from the mailbox, or from the delay line, into each lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - quarter
     - centre
   * - worst setup slack at SS
     - -37.0 ps
     - -36.2 ps
   * - total negative slack at SS
     - -261.0 ps
     - -101.4 ps
   * - failing setup endpoints
     - 19
     - 9
   * - mailbox to lanes 0, 1, 2, 3
     - +68.7, +70.8, +88.1, +21.8 ps
     - +52.4, +39.8, +82.2, +55.7 ps
   * - delay line to lanes 0, 1, 2, 3
     - +71.5, +61.6, +72.5, +75.9 ps
     - +75.3, +88.0, +77.5, +85.6 ps
   * - global route overflow
     - 0
     - 0
   * - global route wire length
     - 267,894 um
     - 266,797 um
   * - farthest flop from a spare group
     - 21.4 um
     - 21.4 um

In both, the worst paths are the lanes' X1 weight multiplies
(``weight`` to ``weighted_x2``), which are cell delay and which the tree's
repair closes, as in the 2:1 block. The two risks of the plan did not bite
in either: the mailbox and the ring node reach the south lanes' tables and
weights with 22 to 88 ps in hand, and the delay line's symbols reach all
four quadrants with over 60 ps. The congestion maps (below, drawn by
``scripts/placement_pictures.tcl`` from each placed DEF and reduced to
600 px) show the same hot band between the north and south tables in both,
and no overflow.

We kept the **centre** floorplan. It fails fewer endpoints with less total
negative slack at the same worst slack, with slightly shorter wires, and
the centre tables leave each lane's quadrant in one piece outside its
table, where the quarter tables split lanes 1 and 2 into a strip at the
east edge and the rest. The quarter floorplan's mailbox reach into lane 3
(+21.8 ps) was the tighter of the two plans' risks.

.. image:: r21_quarter_congestion.png

.. image:: r21_centre_congestion.png

Not done: the trial route is the flow's global route only, and the
congestion maps are the open router's route of the same DEF, because the
drawing tool can't read the flow's database. Neither floorplan went past
placement here; the kept one is routed and signed off in run r22.
