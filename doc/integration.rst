=========================
Lesath-NLEC integration
=========================

The chip has four copies of Lesath-NLEC, one for each port. Each copy abuts
its port's linear echo FIR on the west and drives the distant feed-forward
equalizer on the east. The ring enters and leaves on the north edge, and the
clocks, resets and scan come in from the south.

Hand-off views
==============

``make handoff`` builds the views from the final database into
``build/handoff``, and ``make handoff GRADE=fast`` builds the fast grade's
into ``build/fast/handoff`` (see Speed grades below). Each checks that they agree with each other and with the RTL's
ports, and that every timing model times each port against its clock
(``scripts/check_handoff.py``). ``make handoff HANDOFF_FROM=eco`` takes
them from the ECO's database instead, which is what ``make signoff`` hands
off. The README gives the release run that judged each grade's ECO
database. The main flow's database was last judged by the sign-off in run
r06, on an earlier layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``lesath_nlec.gds`` (the macros are abstract and have no GDS of their own)
   * - LEF
     - ``lesath_nlec.lef``: 188 signal pins, VDD and VSS on M8 and M9
   * - netlist
     - ``lesath_nlec.v``, without fill, tap and decap cells
   * - Liberty, functional mode
     - ``lesath_nlec_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - Liberty, scan shift
     - ``lesath_nlec_shift_SS.lib``, ``_shift_TT.lib``, ``_shift_FF.lib``
   * - parasitics
     - ``lesath_nlec_SS.spef``, ``_FF.spef``
   * - constraints
     - ``func.sdc``, ``shift.sdc``

The kit has one set of RC rules, so the SS and FF parasitics are the same
extraction, and the TT and shift sessions extract the same again.

Timing models
-------------

Each Liberty model is written in a session of its own, with exactly one
corner's libraries loaded. The session reads the routed database and its
extraction, marks the clock tree as built and then reads the mode's hand-off
SDC without its ``set_driving_cell`` lines. The clocks are therefore
propagated, and the virtual clocks take this corner's mean register arrival. The driving cells
are left out because the model would count the clock port's driver into
every arc.

Every model has the following arcs, each against the block's own clock of
the pin (``clk_core`` for ``fir_``, ``ffe_``, ``rst_core_n`` and chains 0 to 7,
``clk_ring`` for ``ring_``, ``rst_ring_n`` and chain 8):

- setup and hold on every data input, ``scan_in`` and the resets included
- a clock-to-output arc on every output, ``scan_out`` included, as a pair of
  timing groups of which the one with an ``sdf_cond`` holds the early times
- minimum period, minimum pulse width and the clock tree's shortest and
  longest insertion on ``clk_core`` and ``clk_ring``

There is no arc on ``scan_en`` in either mode, because both modes hold it by
case analysis, and no combinational arc through the block. The shift models
differ from the functional ones only in the minimum period, which carries the
mode's setup uncertainty, and by less than a picosecond in the clock tree.
None of the arcs depends on the clock period, and the scan inputs and outputs
are timed in both modes.

What the models contain was settled on the database of run r07 by writing
the SS functional model again with one thing changed at a time and comparing
every table:

.. list-table::
   :header-rows: 1

   * - Part of the constraints
     - In the setup and hold arcs
     - In the clock-to-output and insertion arcs
     - In the minimum period
   * - 5% derates (10% on the macros)
     - yes: without them the arcs were 7 to 27 ps smaller
     - no: unchanged to the last digit
     - yes
   * - clock uncertainty
     - no: unchanged
     - no: unchanged
     - yes, exactly the setup uncertainty
   * - the tree's latency
     - yes: with ideal clocks setup grew by 85 to 199 ps and hold fell by 96 to 228 ps
     - yes: with ideal clocks the arcs fell by 89 to 181 ps and the insertion to 0
     - only through the skew (6 ps or less)
   * - port budgets and the virtual clocks' latency
     - no: other budgets gave the same model
     - no
     - no

So the arcs count from the block's clock pins, with the block's own derates
applied to the checks only. Timed on the same database at SS, with no input
slew and no load, the path from ``clk_core`` to ``ffe_res[0]`` took 433.9 ps
with the derates and 413.3 ps without, and the model's arc for it reads
414.0 ps.

The chip's top must add its own clock uncertainty and its usual 5% early and
late derates on cell and net delays. Those derates also reach the block's
clock-to-output arcs, which carry none. The top must not add a check derate
on the block, which would count the block's derates twice, nor a latency for
the block's clock tree, which is in every arc. The block's pins are driven by
the top's real cells, so no ``set_driving_cell`` is needed. The models leave
out the bounds on the clock crossings, which act only inside the block. No
top-level timing run has read these models yet.

Speed grades
============

The block comes in two speed grades with one abstract. The 1.0 GHz grade
runs ``clk_core`` at 1.0 ns and the fast grade at 0.9 ns (1.11 GHz). Both
have the same RTL, synthesized netlist, outline, pins and behaviour at the
ports. The layout's timing repair made the fast grade's cells faster (23% of
them SLVT against 10%), so its GDS, netlist, parasitics and timing models
are its own.

.. list-table::
   :header-rows: 1

   * - View
     - 1.0 GHz grade
     - Fast grade
   * - Folder
     - ``build/handoff`` (``make signoff``)
     - ``build/fast/handoff`` (``make signoff GRADE=fast``)
   * - LEF
     - the reference abstract
     - equal to the 1.0 GHz grade's in size and in every pin's layer and shapes
   * - GDS, netlist, parasitics
     - its own layout
     - its own layout
   * - Liberty, both modes at SS, TT and FF
     - arcs of its own layout
     - arcs of its own layout, minimum period against 0.9 ns
   * - Constraints
     - ``func.sdc`` at 1000 ps, ``shift.sdc``
     - ``func.sdc`` at 900 ps, ``shift.sdc`` (reset and scan budgets of 450 ps)
   * - Pin table
     - ``pin_table.rst``
     - ``pin_table_fast.rst``

The files have the same names in both folders, and the Liberty library and
cell are ``lesath_nlec`` in both, so a chip loads one grade's folder. Either
LEF drops into the same place in the chip's floorplan. The fast grade's
``make handoff`` compares its LEF with the 1.0 GHz grade's
(``scripts/compare_lef_pins.py``) and stops on any difference in size, pin,
layer or shape, and its fault run moves ``ffe_res[5]`` to the opposite edge
and sees the comparison fail. The 1.0 GHz grade's hand-off must therefore be
built first.

The grades differ in timing and power. The figures below are those of each
grade's hand-off in the release run of 1.6 (run r25): revision B for the
1.0 GHz grade and release 1.4's patched layout for the fast grade, at SS for
timing and on the bench's workload at TT for power (estimates).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz grade, revision B
     - Fast grade, release 1.4
   * - ``clk_core`` period, setup uncertainty
     - 1000 ps, 30 ps
     - 900 ps, 27 ps
   * - Worst setup slack at SS, func
     - +22.5 ps
     - +32.5 ps
   * - Worst hold slack at FF
     - +6.5 ps
     - +7.5 ps
   * - Mean ``clk_core`` arrival at the port registers, SS
     - 197.0 ps
     - 195.8 ps
   * - Power on the workload, of it outside the macros
     - 51.5 mW, 15.86 mW
     - 57.2 mW, 19.37 mW
   * - Static IR drop
     - 2.38%
     - 2.55%

Pins
====

Pin sides and order follow the Lesath-NLEC specification (Floorplan and
clocking):
``fir_tx_*`` beside the delay macro on the west edge, ``fir_rx_sample`` above
and below it in lane order with lane 0 at the top, ``ffe_*`` on the east edge
in lane order, ``ring_*`` mid-north, and clocks, resets and scan mid-south.
Signal pins are on M4 (west and east) and M5 (north and south), and signals
route on M2 to M7. VDD and VSS each have seven vertical M9 straps of 1.6 um
and five horizontal M8 straps in the LEF. Sign-off fed each rail at its M9
straps.

The table below is generated from the 1.0 GHz grade's hand-off LEF and from
both modes' constraints. The fast grade's table, ``pin_table_fast.rst``,
differs only in the reset and scan budgets of the functional mode (450 ps,
half its period) and in the period of the shift row that names it. Positions are the pin centres in um from the die's lower
left corner, along the pin's edge. A budget gives the ``-max`` and ``-min``
delays of the constraints in ps. For an input they are the latest and the
earliest time after the reference clock's edge at which new data arrives.
For an output they are the time that the receiver needs the data before its
edge and the time that it needs it held after the edge. The driver and the
load are what the block's sign-off assumed at each pin.

.. include:: pin_table.rst

The reference clocks ``vclk_fir``, ``vclk_ffe`` and ``vclk_ring`` stand for
the neighbours' clocks. Each takes the mean clock arrival at the block's port
registers as its source latency, ``clk_core``'s for the first two and
``clk_ring``'s for the ring. The resets and scan are budgeted against their
own real clock, at the port register nearest that mean. So a budget counts
from the moment the clock reaches the block's port registers on average. At
the top the models' arcs are exact and replace the budgets, which closed the
block alone.

Clocks
======

``clk_core`` runs at 1 GHz (1.11 GHz in the fast grade) and ``clk_ring`` at
125 MHz in the functional mode, and both at 100 MHz in scan shift. The table
gives each clock's mean arrival at the port registers and the largest
distance of a port register from that mean. These figures come from the
sign-off's clocks check of the 1.0 GHz grade's release run, with a
``BUFx2_ASAP7_75t_R`` driving each clock port as the constraints set, and
are the same in both modes. The fast grade's are in the last rows.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - SS: mean, largest distance (ps)
     - TT: mean, largest distance (ps)
     - FF: mean, largest distance (ps)
   * - ``clk_core``
     - 166
     - 195.2, 11.0
     - 142.4, 7.9
     - 112.6, 9.1
   * - ``clk_ring``
     - 21
     - 88.9, 1.7
     - 63.5, 1.8
     - 49.3, 1.9
   * - ``clk_core``, fast grade
     - 164
     - 198.9, 11.9
     - 145.0, 9.7
     - 115.0, 8.4
   * - ``clk_ring``, fast grade
     - 21
     - 90.8, 1.5
     - 64.7, 1.7
     - 50.1, 1.7

The budgets assume that each neighbour clocks its registers at these mean
arrivals, counted from the same edge at the block's clock pin. A top whose
tree clocks the FIR later than that takes the difference out of the FIR's
350 ps, and one that clocks the equalizer earlier takes it out of the
block's 500 ps. ``clk_core`` and ``clk_ring`` are
asynchronous, and the only crossings inside the block are the mailbox
request, acknowledge and core-ready (each through a two-flop synchronizer)
with their held payload and result. The constraints bound every crossing
path to one core period, 1 ns or 0.9 ns in the fast grade.

Resets
======

``rst_core_n`` and ``rst_ring_n`` are synchronous to their own clocks and
active low. Each acts on its own domain only, from the first edge at which it
is sampled low. The other domain keeps running and sees the effects below
through the mailbox handshake. The Lesath-NLEC interface description
(Resets, Mailbox handshake) gives the exact edges.

``rst_core_n`` alone
--------------------

At every edge that samples it low, no ``fir_`` transfer is taken and
``ffe_res_valid`` is cleared. The core clears its configuration (lanes and
adaptation off, D = 16, STEP, SEL and weights 0), clears the four tables and
the delay buffer in a sweep of 128 cycles, and takes ``fir_`` transfers again
from edge R+130, where R is the first edge with the reset sampled high. The
``ffe_res`` bus is not reset, so the equalizer must read it only with
``ffe_res_valid``.

The ring side keeps forwarding frames. Its READY bit falls once core-ready
has passed the two-flop synchronizer, and from then on it refuses MB_CMD
writes with code 0x03 and withdraws a pending request with ABORTED set. The
core clears its acknowledge and, after the reset, ignores the request until
it has seen it low, so no access is performed twice. The core's result registers
have no reset, so a read that completed just before the reset is never
reported as cleared data.

``rst_ring_n`` alone
--------------------

At every edge that samples it low, ``ring_out_frame`` is cleared, no frame is
taken and the mailbox request is dropped. The ring-side registers (MB_ADDR,
MB_WDATA, MB_CMD, MB_RDATA and DONE, ERROR and ABORTED) are cleared. A frame
that was passing through at the reset is neither executed nor forwarded, so the
next node sees it cut short, and a frame that starts in the first cycle after
the reset is taken. The ring is broken at this block while the reset lasts.

The core keeps filtering with its configuration unchanged, and sees the
request fall through its synchronizer. An access that it had already captured
is completed but not acknowledged, so a table or configuration write can
still take effect, and its result is not reported. An acknowledge that was
high falls once the core sees the request low, and until the ring side sees
that, BUSY reads 1 for a few ring cycles after the reset.

Scan
====

The block has nine chains of ASAP7 SDFH flops. In shift ``scan_en`` is held
high, both clocks run at 100 MHz and every clock gate, the macros' too, is
open through its test enable. Chains 0 to 7 shift on ``clk_core`` and chain 8 on ``clk_ring``,
so the test controller must pulse both clocks.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - At ``scan_out``
   * - 0, 1, 3, 4, 6
     - ``clk_core``
     - 541 each
     - complemented
   * - 2, 5, 7
     - ``clk_core``
     - 540 each
     - as shifted in
   * - 8
     - ``clk_ring``
     - 94
     - as shifted in

SDFH has only an inverted output, so every flop inverts and a bit leaves a
chain complemented when the chain has an odd number of flops. The lengths
were counted twice in the release run of 1.2. The layout flow's stitch
reported each chain as it wired it after global placement, and the scan
flush check traced each chain again in the final netlist, from ``scan_out``
back through buffers, inverters and QN-to-SI links to its ``scan_in``. Both
gave the numbers above, 4,419 flops, every scan flop of the block. The trace
also found 4 to 26 inverters on the links of each of chains 0 to 7, added
after stitching. Every chain holds an even number of them, so they do not
change the polarity, and the trace's inversion of each chain equals the
parity of its flop count. The flush check shifted a pattern through every
chain of that netlist in simulation.

Both modes hold ``scan_en`` constant, so no view times a change of it. The
constraints give it half a ``clk_core`` period against the mean arrival, but
sign-off does not time that budget. The chip's test controller must therefore
change ``scan_en`` only while both clocks are stopped, or the top must time it
on the flat netlist.

SRAM power statement
====================

The five macros are the kit's ``fakeregfile_128x64`` (four tables) and
``fakeregfile_64x64`` (delay buffer). Their views are abstract: a LEF without
layout and a Liberty file at the typical corner only. Every figure below that
involves them is an estimate, and so is every timing path through them (the
sign-off derates them by 10%).

.. list-table::
   :header-rows: 1

   * - Macro
     - Liberty, on the workload at 1.0 GHz (estimate)
     - Liberty, on the workload at 0.9 ns (estimate)
     - Figure for IR analysis (requirements)
     - Used by the sign-off, 1.0 GHz and 0.9 ns
   * - ``fakeregfile_128x64``, each of four
     - 4.45 mW (5.53 mW in release 1.0)
     - 4.93 mW
     - 3.5 mW
     - 7.95 mW, 8.43 mW
   * - ``fakeregfile_64x64``
     - 2.83 mW (5.52 mW in release 1.0)
     - 3.13 mW
     - 1.0 mW
     - 3.83 mW, 4.13 mW

The Liberty figure is almost all internal power on the two clock pins, 1.345
pJ an edge. Each clock pin has a clock gate of its own that opens only in a
cycle that reads or writes through it, so the figure follows the accesses: a
table is read and written in four cycles of five on the workload, and the
delay buffer written in four and read in about one. A production macro whose
power follows its enables rather than its clock would save less from the
gates. The accesses per symbol are the same in both grades, so the Liberty
power scales with the clock: 1/0.9 times as much in the fast grade. The
requirements' figures for IR analysis stay as they are. The sign-off adds
them on top of the Liberty power, which makes the 1.0 GHz grade's total of
52.3 mW (35.6 mW of it in macros) and the fast grade's 56.9 mW (37.9 mW in
macros), and their IR drops of 2.39% and 2.55%, conservative. These figures
come from the sign-off's power check of each grade's release run, on the
workload run at TT, and are estimates. Revision B of the 1.0 GHz grade has
the 1.0 GHz grade's macro figures, and its total is 51.5 mW (35.6 mW in
macros, run r24) with an IR drop of 2.38%.

In both grades the activity comes from the bench's workload run in a
simulation without cell delays. Glitches are therefore left out of every
power figure, the macros' and the logic's alike, and most of them would come
from the X1 multiplies, whose partial products settle through up to eight
full adders in a row.

The closure also rests on these assumptions about the production macros:

- They keep their contents and their read data while a clock pin is held
  low by its gate, for any number of cycles, and the read data changes only
  at an edge of the read clock with ``ren`` high. The delay buffer's read data
  is used for up to four symbols after its read.

- A read and a masked write of the same word on one edge return the stored
  data for the unwritten groups. The written group is always forwarded in the
  logic, so its value on that read is never used.
- Their delays are at most 10% longer at SS and at most 10% shorter at FF
  than the typical view's (read data 218 ps after the clock), as sign-off
  derates them, and their setup and hold checks are no larger than the
  typical view's.
- They keep the outlines of the kit's LEF (8.36 x 33.6 um and 8.36 x 28.0 um)
  with all pins on the same edge on M4, and separate read and write clock
  pins, both tied to ``clk_core``.

Open items
==========

- The pin tables are still regenerated by hand with ``make pin_table`` and
  ``make pin_table GRADE=fast`` after a hand-off, and ``make handoff`` fails
  while any row differs from what the grade's hand-off LEF and constraints
  give.
- Both grades' views share their file and library names, so a chip that
  needs both grades must rename one set. The square derivative's views have
  a name of their own.

Square derivative
=================

``lesath_nlec_square`` is release 1.4's function for a chip that gives each
port a square slot: the same RTL, ports, behaviour, clocks, modes and port
budgets as the 1.0 GHz grade, laid out anew in a square outline (see the
specification, Square derivative). ``make signoff OUTLINE=square`` builds
its views into ``build/square/handoff``.

Every view carries the cell name ``lesath_nlec_square``: the GDS top cell,
the LEF macro, the netlist's top module, the SPEF design and the Liberty
cells and libraries (``lesath_nlec_square_SS`` and so on), so a chip library
can hold it beside the 2:1 block's ``lesath_nlec``. The netlist's inner
instances keep their names. ``make handoff OUTLINE=square`` checks every
view for that name and the LEF's size against the die, and its fault run
sees the check fail on a LEF and a netlist named ``lesath_nlec``.

.. list-table::
   :header-rows: 1

   * - Item
     - 2:1 block, 1.0 GHz grade
     - Square derivative
   * - Die, LEF size
     - 152.28 x 76.14 um
     - 106.92 x 106.92 um (11,432 um2)
   * - Core, rows, margins
     - 147.96 x 73.98 um, 274 rows, 2.16 um east and west and 1.08 um north and south
     - 104.76 x 104.76 um, 388 rows, 1.08 um on every side
   * - Table macros (lower left, orientation)
     - T0 (30.56, 41.42) MY, T1 (102.65, 41.42) MY, T2 (115.29, 1.10) MY, T3 (43.20, 1.10) MY
     - T0 (34.83, 72.24) R0, T1 (63.50, 72.24) MY, T2 (63.50, 1.10) MY, T3 (34.83, 1.10) R0
   * - Delay-line macro
     - (2.16, 24.05) MY
     - (1.13, 39.46) MY
   * - Supply pins
     - VDD and VSS on M9 (vertical) and M8 (horizontal)
     - the same layers, M8 and M9 straps at 16.2 um both ways
   * - Spares
     - 608 spares and 32 ties in 32 groups; 208 used by release 1.4's patch
     - the same pool on an 8 by 4 grid, all unused and tied off
   * - Worst setup at SS, hold at FF
     - +27.7 ps, +7.1 ps (release 1.4)
     - +37.7 ps, +7.5 ps
   * - Mean ``clk_core`` arrival at the port registers, SS
     - 195.2 ps (release 1.2)
     - 207.3 ps
   * - Power on the workload, of it outside the macros
     - 52.5 mW, 16.86 mW (release 1.4)
     - 52.0 mW, 16.37 mW
   * - Static IR drop
     - 2.39%
     - 2.43%

The pins keep the 2:1 block's edges, layers, order and budgets, spread over
the square's edges, so the rows of the square's pin table below differ from
the 2:1 block's in their positions alone. The square's figures come from its
recorded sign-off (run r22, attempt 3), those of the 2:1 block from the
release runs named in the README.

.. include:: pin_table_square.rst

For the SRAM power statement the square counts like the 1.0 GHz grade, at
the same clock and with the same accesses per symbol: each table macro
draws 4.45 mW of Liberty power on the workload and the delay buffer
2.83 mW, 35.6 mW in all with the requirements' 15.0 mW for IR analysis
added, estimates as above.

Revision B of the 1.0 GHz grade
===============================

Revision B is the 1.0 GHz grade laid out anew from release 1.4's RTL (see
the specification, Revision B of the 1.0 GHz grade), a drop-in replacement
for release 1.4's 1.0 GHz layout. ``make REVISION=b signoff`` builds its
views into ``build/revb/lesath_nlec_rev_b``. The cell, library and file
names are ``lesath_nlec`` as in release 1.4, and so are the ports, the
behaviour, the clocks, the modes, the port budgets, the constraint files
and the revision field in INFO, which reads 1 in both. The LEF is byte for
byte release 1.4's: ``make REVISION=b handoff`` compares it in size and in
every pin with release 1.4's 1.0 GHz LEF and stops on any difference, and
``make REVISION=b outline_compare`` finds the die, the rows, the macros'
places and orientations, the pins and the power grid's wiring equal in
both DEFs.

Everything below the abstract differs: revision B's own synthesis holds
CLIP and the revision as ordinary logic, its spare pool is unused, and its
cells and wires are its own. Its GDS, netlist, parasitics and timing models
must therefore never be mixed with release 1.4's. Neither the part nor the
LEF tells the two layouts apart, so the views are told apart by their
folder and by the checksums below, written by ``make REVISION=b
handoff_checksums`` from both hand-offs. ``make REVISION=b
handoff_checksums_check`` compares both folders with the table, and its
fault run sees it fail on release 1.4's folder with revision B's SS model
and on revision B's with release 1.4's GDS. The constraints and the LEF are
the same in both.

.. include:: handoff_checksums.rst

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4, 1.0 GHz grade
     - Revision B
   * - Hand-off folder
     - ``build/handoff`` (``make signoff``)
     - ``build/revb/lesath_nlec_rev_b`` (``make REVISION=b signoff``)
   * - Logic of CLIP and the revision
     - a metal-only patch on 208 spares
     - synthesized with the rest; 608 spares unused
   * - Worst setup at SS, hold at FF
     - +27.7 ps, +7.1 ps
     - +22.5 ps, +6.5 ps
   * - Mean ``clk_core`` arrival at the port registers, SS
     - 195.2 ps (release 1.2)
     - 197.0 ps
   * - Port register skew, SS
     - 11.0 ps (release 1.2)
     - 12.1 ps
   * - Power on the workload, of it outside the macros
     - 52.5 mW, 16.86 mW
     - 51.5 mW, 15.86 mW
   * - SLVT share, static IR drop
     - 11.30%, 2.39%
     - 7.74%, 2.38%

The figures of revision B come from its recorded sign-off (run r24,
attempt 3). For the SRAM power statement revision B counts like the
1.0 GHz grade, at the same clock and with the same accesses per symbol:
each table macro draws 4.45 mW of Liberty power on the workload and the
delay buffer 2.83 mW, 35.6 mW in all with the requirements' 15.0 mW for IR
analysis added, estimates as above.

Derivative with a 512-symbol delay buffer
=========================================

``lesath_nlec_d512`` is the 1.0 GHz grade's function with a transmit-symbol
delay buffer of 512 symbol times, for a PHY whose echo path is longer than
240 symbol times (see the specification, Derivative with a 512-symbol delay
buffer). BULK_DELAY runs from 16 to 496 and is nine bits wide, and INFO[8]
reads 1. Everything else at the ports is the 1.0 GHz grade's: the pins, their
edges, layers and order, the clocks, modes, constraint files and port
budgets. ``make DELAY=512 signoff`` builds its views into
``build/d512/handoff``. Every view carries the cell name
``lesath_nlec_d512``, the LEF has the die's size, and the pin table below is
its own, regenerated from its LEF by ``make DELAY=512 pin_table`` and
compared with that LEF by ``make DELAY=512 handoff``.

Software must read INFO[8] before it writes BULK_DELAY. A released block
keeps only BULK_DELAY[7:0], so a driver written for the derivative that
writes 300 to a released block gets 44, which is accepted with good status,
and the window then sits 256 symbol times too close. Software must never
rely on a refusal for a value wider than the register.

.. list-table::
   :header-rows: 1

   * - Item
     - 2:1 block, revision B
     - ``lesath_nlec_d512``
   * - Die, LEF size
     - 152.28 x 76.14 um
     - 153.36 x 76.68 um (11,759.6 um2)
   * - Core, rows, margins
     - 147.96 x 73.98 um, 274 rows, 2.16 um east and west and 1.08 um north and south
     - 149.04 x 74.52 um, 276 rows, the same margins
   * - Table macros (lower left, orientation)
     - T0 (30.56, 41.42) MY, T1 (102.65, 41.42) MY, T2 (115.29, 1.10) MY, T3 (43.20, 1.10) MY
     - T0 (30.56, 41.95) MY, T1 (108.86, 41.95) MY, T2 (121.66, 1.10) MY, T3 (43.20, 1.10) MY
   * - Delay-line macro
     - ``fakeregfile_64x64`` at (2.16, 24.05) MY
     - ``fakeregfile_128x64`` at (2.16, 21.55) MY
   * - Spares
     - 608 spares and 32 ties in 32 groups, all unused and tied off
     - the same
   * - Worst setup at SS, hold at FF
     - +22.5 ps, +6.5 ps
     - +18.9 ps, +7.1 ps
   * - Mean ``clk_core`` arrival at the port registers, SS
     - 197.0 ps
     - 196.7 ps
   * - Port register skew, SS
     - 12.1 ps
     - 10.6 ps
   * - Power on the workload, of it outside the macros
     - 51.5 mW, 15.86 mW
     - 54.0 mW, 15.91 mW
   * - Static IR drop
     - 2.38%
     - 2.38%

The derivative's figures come from its sign-off in run r26, and revision B's
from run r24.

.. include:: pin_table_d512.rst

For the SRAM power statement the derivative counts like the 1.0 GHz grade,
at the same clock and with the same accesses per symbol. Each table macro
draws 4.45 mW of Liberty power on the workload. The delay buffer's new
macro, a ``fakeregfile_128x64``, draws 2.83 mW, as the 64-word macro did,
because it is read and written as often. Both are estimates from the
macros' abstract views, as above. For IR analysis the sign-off keys the
macros' power by master, so the delay buffer counts as 3.5 mW, the tables'
figure, rather than the 1.0 mW that the requirements give the 64-word
buffer. That is 17.5 mW for the five macros and 38.1 mW of macro power in
all, a bound above the buffer's own draw, and the static drop stays at
2.38% under it.

Release 1.4: revision, CLIP and spare cells
===========================================

INFO[7:4] reads the revision, 1 in release 1.4 and 0 before, so software can
tell a metal revision from its base. CLIP at 0x0005 holds one flag a lane,
set by a full-scale residual and cleared by writing ones (see the interface
description, Core address map).

Release 1.4 is a metal-only change of a base that holds release 1.3's
function and 608 spare cells with 32 tie cells (71.4 um2) in 32 groups over
the standard-cell area. Every functional flop lies within 20 um of a group.
The mix of each group is given in the specification, Metal revisions and
spare cells. Each grade's patch used 208 spares (run r18, attempt 14), which
leaves 400 in each for a later metal fix:

============== ============== ==============
Spare master   Left, 1.0 GHz  Left, fast
============== ============== ==============
INVx1, INVx2   32, 14         32, 12
BUFx2          29             27
NAND2, NAND3   20, 13         26, 9
NOR2, NOR3     29, 10         30, 12
AOI21, AOI22   14, 32         17, 32
OAI21, OAI22   23, 32         19, 32
XOR2, XNOR2    32, 32         32, 32
TIEHI, TIELO   31, 29         31, 29
SDFHx1 (scan)  28             28
============== ============== ==============

The spares are LVT; every spare that the patch's logic, flops and ties use
is named in the patch stage's ``used_spares.txt`` (the spare buffers that
the stage's timing repair adds are named in its log), and the unused ones
keep their inputs on their group's tie net. NAND3, NOR3 and INVx2 are the
masters with fewest left, 9 to 14 of 32 in each grade.

Both grades' release 1.4 views are written from their patched layouts
(``make handoff HANDOFF_FROM=patch``, with ``GRADE=fast`` for the fast
grade); their outline and pins are those of release 1.3.
