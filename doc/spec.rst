=====================================
Lesath-NLEC specification
=====================================

Lesath-NLEC removes the nonlinear part of the transmit echo from one port of a
quad-port 10GBASE-T PHY. It sits east of the linear echo FIR. For each of the
four pairs it takes the FIR-cancelled receive sample and the port's own
transmit symbols, estimates the echo that the FIR cannot model, subtracts it
and adapts by sign-error LMS. The estimate of one pair is the sum of a pattern
table entry, indexed by the last three symbols, and a sparse second-order
Volterra section of ``NUM_PRODUCTS`` symbol products. ``NUM_PRODUCTS`` is 10,
the value in the accepted range of 6 to 10 that comes nearest the planned
size (see Sizes and margins).

The block is one flat level, ``lesath_nlec``, on ASAP7 with five SRAM macros,
closed at the slow corner (SS, 0.63 V, 100 C) in two speed grades: at
1.0 GHz, and at a 0.9 ns core clock (1.11 GHz) in the fast grade.
Everything seen at the ports and registers (formats, the pairing of samples
with symbols, latency, visibility of updates, resets, the ring and the
mailbox, and every case where two requests meet) is in the Lesath-NLEC
interface description, which is the contract for the reference model and
the testbench. This document describes how the block is built: the
pipeline, the memories, scan and clock gating, sizes, the floorplan and the
clocking, and the two speed grades.

Pipeline
========

The sample accepted at edge t is at stage X0 in cycle t. The lanes run in
lockstep on the shared ``fir_rx_valid`` and never stall.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - X0
     - t
     - window gives the table index and the products; table read address latched at edge t+1
   * - X1
     - t+1
     - table word out, entry selected and forwarded; weight x product multiplies
   * - X2
     - t+2
     - Volterra adder tree, rounding
   * - X3
     - t+3
     - estimate, residual subtract, saturation
   * - U0
     - t+4
     - residual and sign registered at edge t+4; table and weight updates computed
   * - U1
     - t+5
     - table write register drives the macro's write port; written at edge t+6

The residual leaves from the east pin register at edge t+4, and the
visibility of updates follows from the U0 and U1 rows. Both are stated, as
seen at the ports, in the interface description.

How the table loop closes in one cycle
--------------------------------------

The macro is read at edge t+1 and a sample's update is computed in cycle t+4,
so up to four writes of other samples reach the macro in between. We bring
the update's base up to date one write at a time. In X2 the base takes the
newest of the write register, the history register (the write made at the
edge before) and the entry as read; in X3 and in U0 it takes the write
register again if that write is to the same entry. Every one of these
compares is made a cycle before its select, from indices that are known in
X0, so the loop in U0 holds only a 2:1 select (write register or the carried
base), a 16-bit add of a signed power of two and the clamp. One history
register is enough, because each stage has already folded in the writes
before it.

The read in cycle t+1 is also forwarded from the write made at edge t+1. A
read that meets a masked write to its word on the same edge returns the stored
data for the other three entries and unknown data for the written one, so the
written entry is always taken from the history register.

Memories
========

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Organization
   * - ``u_delay/u_ram``
     - ``fakeregfile_64x64``
     - 64 words x 4 groups x 16 bits; group = 4 pairs x 4 bits of one symbol time; word = position[7:2], group = position[1:0]
   * - ``u_lane[p]/u_pair/u_table/u_ram``
     - ``fakeregfile_128x64``
     - 128 words x 4 entries x 16 bits; word = index[8:2], entry = index[1:0]

Group g of a word is bits [16g+15:16g]. In the delay buffer, pair p of a
group is bits [4p+3:4p] of that group, and symbol j is written at position
j mod 256.

Both macros have one synchronous read port (address latched at the clock
edge, data out 218 ps later in their typical-only view) and one write port
with a per-bit write mask, on separate clock pins. A read and a masked write
of the same word on one edge return the stored data for the unwritten groups
and unknown data for the written group. The project's macro models behave
so, and the SRAM power and integration notes list it as an assumption for
the production macro.

The macros draw their power on their clock edges, whatever ``ren`` and
``wen`` say, so each clock pin has a clock gate of its own in the wrapper,
which opens only in a cycle that reads or writes through that port. A table
is read for every sample of an enabled lane and for a mailbox read, and
written for every update, mailbox write and step of the sweep. The delay
buffer is written for every symbol and in the first half of the sweep. Its
read data holds the word of the fetch position, which no write reaches
because the write leads the read by 14 to 245 positions, so the buffer is
read only when the fetch moves to the next word, after a jump and through
the sweep. That is about one cycle in five on the workload.

Scan and clock gates
====================

The block has full scan with ASAP7 scan flops (SDFH, whose chains invert),
swapped in after the floorplan and stitched after global placement. Chains 0
to 7 run on ``clk_core`` and chain 8 on ``clk_ring``. No chain crosses a clock
domain and none ends on a synchronizer's first stage. In the RTL ``scan_out``
is tied low and ``scan_in`` is unread until stitching.

Each chain takes a west-to-east slab of the flops of its clock. Within the
slab it runs through the ungated flops first and then through the flops of
one clock gate after another, and within each such group it climbs the slab
band by band. A shift path between two clock branches needs hold buffers,
because the branches' arrivals differ, so this order keeps nearly every shift
path on one branch. It makes the scan wire about 75% longer than an order by
location alone.

Every clock gate is the kit's ICG cell behind ``nlec_clock_gate``, with its
test enable on ``scan_en``, so that every gate is open in ``shift``. In
``shift`` both clocks run at 100 MHz with ``scan_en`` held high. The gates
stop registers and macro ports in the cycles that do not need them. Since
the workload carries a symbol in four cycles of five and adapts on each, most
registers are clocked in four cycles of five and the slots below in fewer.

.. list-table::
   :header-rows: 1

   * - Gate
     - Count
     - Clocks
     - Opens for
   * - ``u_gate_tx``, ``u_gate_rx``
     - 1 each
     - the ``fir_`` symbol and sample pin registers
     - ``fir_tx_valid`` and ``fir_rx_valid`` at the pins
   * - ``u_gate_res``
     - 1 a lane
     - the residual pin register
     - a sample at X3
   * - ``u_table/u_gate_read``, ``u_gate_entry``
     - 2 a lane
     - the read index and forward flag; the entry read
     - a table read at X0; a read at X1
   * - ``u_volterra/u_gate_x1``
     - 1 a lane
     - products ``half_x1``
     - a sample of the enabled lane at X0
   * - ``u_volterra/u_gate_weighted``
     - 1 a lane
     - weighted products ``weighted_x2``
     - a sample of the enabled lane at X1
   * - ``u_volterra/u_gate_select``
     - 1 a lane
     - SEL registers
     - reset and a mailbox SEL write
   * - ``u_volterra/product_slot[s]/u_gate``
     - 3 a lane
     - product slot s
     - an updating sample at X1 that takes slot s
   * - ``u_volterra/product[k]/u_gate_weight``
     - 10 a lane
     - weight k
     - an update, a mailbox write to weight k, reset and the sweep
   * - ``sample_slots[s]/u_gate``
     - 3 a lane
     - sample slot s
     - a sample at X0 that takes slot s
   * - ``u_estimate/u_gate_x3``
     - 1 a lane
     - rounded table entry and Volterra sum
     - a sample at X2
   * - ``u_table/u_gate_x2``, ``u_gate_x3``, ``u_gate_u0``
     - 3 a lane
     - the table update's carried stages
     - an updating sample at X1, X2 and X3
   * - ``u_table/u_gate_write``, ``u_gate_history``
     - 2 a lane
     - write register, history register
     - an update or a mailbox write; a valid write register
   * - ``u_delay/u_gate_window``
     - 1
     - window and look-ahead flops
     - a shift of the window and reset
   * - ``u_ram/u_read_gate``, ``u_write_gate``
     - 2 a macro
     - the macro's read and write clock pins
     - a read or a write in that cycle

Reset and ring writes always reach the registers that they set, because the
gates of those registers open for them. An updating sample leaves its
products in one of three slots at the end of X1 and carries the slot's number
to U0, where its weight update reads them. Three slots are enough, because
the third updating sample after it writes the same slot at the edge that ends
U0. Each slot is thus written once in three updates, where a chain of three
stage registers would copy every product three times. A sample waits for the
subtract in X3 in the same way, in one of three sample slots. Both slot
numbers are one-hot where they select, so each select is one AND-OR level.

A gate that stays open more often than it must changes no output, so the
bench cannot see an enable stuck at one. The sign-off's mutant check proves
such mutants equivalent itself, and ``make proofs`` keeps the proofs that it
cannot finish (control mutant 100 of release 1.0, the repeated SEL write,
which now also opens lane 2's SEL gate).

Each gate is timed in both modes by the sign-off, and ``make gate_timing``
lists every gate's clock arrival and enable slack and every macro's clock
arrival against its gate and its unit's registers, at SS and FF. The two
gates in front of a macro share a buffer of their own, fed from the register
tree two levels above the nearest leaf buffer, so the macro is clocked ahead
of the registers that write it, as its 50 ps of hold needs.

Sizes and margins
=================

Throughput: each lane takes one symbol per cycle, 1.0 Gsymbol/s, or 4.0 in
all. At 800 MBd the PHY needs 3.2, which is four valid cycles in five.

The plan estimated about 8,500 cells a lane at ``NUM_PRODUCTS`` = 8. The
trial synthesis gave far fewer, because products are odd and only p>>>1
(8 bits) is stored and multiplied:

.. list-table::
   :header-rows: 1

   * - NUM_PRODUCTS
     - 6
     - 7
     - 8
     - 9
     - 10
   * - cells after synthesis
     - 19,659
     - 22,816
     - 25,174
     - 27,992
     - 30,574

Each product adds about 2,800 cells over the four lanes. ``NUM_PRODUCTS`` is
therefore 10, the accepted value nearest 50,000 cells, and the block stays
about 40% under that figure. At 10 products the netlist of release 1.2 holds
4,419 flops and 125 clock gates.

Macro area is 4 x 280.9 + 234.1 = 1,357.7 um2 (LEF outlines 8.36 x 33.6 and
8.36 x 28.0 um). The outline counts the standard cells as synthesized, the
growth of every flop to its scan twin (DFFHQNx1 0.29 um2 to SDFHx1 0.36 um2)
and the macros, at 54% of the core: 274 rows, a core of 147.96 x 73.98 um and
a die of 152.28 x 76.14 um (11,594.6 um2), both exactly 2:1. Utilization was
53.99% at the floorplan and 56.32% on the routed block of release 1.0 (run
r09), after the tree, hold buffers and repair. Release 1.1 kept that outline
with its clock gates, slots and power-weighted synthesis inside it, which
gave 56.20% at the floorplan and 58.64% routed (run r11). Release 1.2 has the
RTL of 1.1 and gives the area back in synthesis, at the highest effort,
without the power weight and with SLVT priced a tenth above its twins: 54.44%
at the floorplan and 56.98% routed (run r14), within the 54% +/- 0.5 of RTL
freeze.

RTL freeze
----------

The RTL is frozen at ``NUM_PRODUCTS`` = 10, and the outline above is written
into the floorplan script. A later change to the RTL needs a reason from a
report, a review finding or a failing test.

Timing budget of the west inputs: the FIR launches at 350 ps after its clock,
which leaves 1000 - 350 - 30 (uncertainty) = 620 ps to the pin registers,
ample for a buffer. The east outputs must reach the pin 500 ps before the
FFE's edge, so the output register's clock-to-output and the wire to the pin
share 470 ps. The ring budgets (3.2 ns of 8 ns each way) leave 4.56 ns.

Floorplan and clocking
======================

The outline is a rectangle twice as wide east-west as it is tall, at 54%
utilization of standard cells (scan flops included) and macros over the core.
It is set from the measured area at RTL freeze. The floorplan follows the data
flow from west to east:

- The delay-line macro stands near the west edge at mid-height with its pins
  facing east to the window logic. The ``fir_tx`` pins sit beside it and the
  ``fir_rx`` pins in lane order, lane 0 at the top.
- Lanes 0 and 1 take the north half (0 west, 1 east) and lanes 2 and 3 the
  south half (3 west, 2 east). Table macros stand flush with the north edge
  (T0, T1) and the south edge (T2, T3), about a quarter and three quarters
  across, north and south ones staggered so that no two face each other
  across a channel under 20 um. Their pins face the lane's table unit, with
  10 um of free rows at the pin edge for the table unit and hold buffers.
- The ``ffe_`` pins are on the east edge in lane order, the ``ring_`` pins
  mid-north beside the ring node, and clocks, resets and scan mid-south.
- The middle band stays open for the 80-bit west bus and the 64-bit east bus.
  Macros block M1 to M4 only, so M5 to M7 also cross them.

Signals route up to M7. The power grid has M1 and M2 rails, M5 and M6 straps,
sparse M7, and M8 and M9 straps that carry the block's supply pins. For IR
analysis each table macro counts as 3.5 mW and the delay buffer as 1.0 mW,
and the static drop stays within 3% per rail.

``clk_core`` has one tree from the south pin. The SRAM clock pins, each behind
its clock gate, hang on the register tree rather than on a separate macro
tree, so that the macros are clocked just ahead of their flops and hold into
them stays small. Every other clock gate sits at the root of the registers
that it clocks. ``clk_ring`` has a small tree of its own near the ring node.

Hold is repaired to zero on the estimated wires of the tree and the global
route, and to 5 ps in the ECO on extracted wires. The 5 ps leave room for
the chip's flat timing, in which hold inside a block reads a few picoseconds
worse than in the block alone.

Speed grades
============

Both grades are built from the same RTL, constraint files and flow, and
have the same pins, outline and behaviour at the ports. Only the core
period and what follows from it differ. The ring clock stays at 8 ns and
scan shift at 10 ns in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz grade
     - Fast grade
   * - ``clk_core``, ``vclk_fir``, ``vclk_ffe``
     - 1000 ps
     - 900 ps
   * - Setup uncertainty (3%)
     - 30 ps
     - 27 ps
   * - Peak and sustained throughput
     - 4.0 and 3.2 Gsymbol/s
     - 4.44 and 3.56 Gsymbol/s
   * - Reset and scan budgets (half a period)
     - 500 ps
     - 450 ps
   * - Build and sign-off
     - ``make signoff``, ``lesath_nlec``
     - ``make signoff GRADE=fast``, ``lesath_nlec_fast``

The constraints take the period from ``lesath_core_period``, which the fast
grade sets to 900 ahead of the functional and shift SDC. The crossings keep
one functional period of the grade as their bound in both modes.

Both grades synthesize at 1000 ps, so they share one netlist and meet the
outline's utilization alike. Synthesis at 900 ps took 85 um2 more cells,
which put the floorplan at 55.19%, over its tolerance (run r15). The fast
grade is closed by the layout's timing repair at 900 ps instead. It sizes
cells and moves them to SLVT on the late paths, most of them in the X1
multiplies, the X2 adder trees and the weight update, which are all cell
delay (their wires add under 20 ps). The port budgets at 900 ps leave
900 - 350 - 27 = 523 ps from the ``fir_`` pins to their registers, and
900 - 500 - 27 = 373 ps for the ``ffe_`` registers' clock-to-output and the
wire to the pin.


Metal revisions and spare cells
===============================

Release 1.4 changes the function after tape-out, so it is made in metal. The
base is release 1.3's RTL laid out with a pool of spare cells in its base
layers, and the change is a patch of that base's routed database that adds,
removes, moves and resizes no cell. Only connections, wires and vias on M1 to
M7 change.

The pool
--------

The spare cells are placed after global placement, in 32 identical groups on
an 8 by 4 grid over the standard-cell area. A group that would land on a
macro or its halo slides along the row until it stands on free rows. Every
functional flop lies within 20 um of a group. Each group holds a generic mix
for metal fixes, chosen before any change was known:

========================= ======== =========================================
Master                    In group Use
========================= ======== =========================================
INVx1, INVx2              2, 1     inversion, inverter pairs for delay
BUFx2                     1        load splitting and hold delay
NAND2x1, NAND3x1          2, 1     logic
NOR2x1, NOR3x1            2, 1     logic
AOI21x1, OAI21x1          1, 1     logic and multiplexers
AOI22x1, OAI22x1          1, 1     logic and multiplexers
XOR2x2, XNOR2x2           1, 1     compares and parity
TIEHIx1, TIELOx1          1, 1     constants, such as the revision bits
SDFHx1                    1        a new register, on a scan chain
TIELOx1 (the group's tie) 1        ties every input of the group
========================= ======== =========================================

That is 608 spares and 32 tie cells, 71.4 um2 in all and 2.0% of the placed
cells. Every spare is LVT. A patch can't swap a threshold, and it has to meet
the fast grade's 0.9 ns clock with cells that sit up to 20 um from the logic
they join, so it takes the fastest threshold that the synthesis allows for
flops and the faster of the two for logic without adding to the SLVT share
(23% in the fast grade, against a cap of 25%). The x1 and x2 sizes drive a few
loads over that distance, and the buffers split loads that a patch adds to a
base net.

The spare gates, the tie cells and the tie nets are dont_touch, so repair
never sizes, moves or buffers them. The spare flops are not, because the
clock tree builder stops on a dont_touch flop. Their clock, data, scan input
and scan enable are tied low, and the scan stitcher, the floorplan check and
the scan flush leave them off the chains and check that they are tied off.
The utilization target of 54% applies to the design's own cells, and the
floorplan check reports the figure with the spares beside it.

The patch
---------

``make patch`` derives the patch from the new RTL and maps it onto the free
spares. The new RTL is synthesized with the flow's settings, and both
netlists are compared register by register from equal register states, so a
register whose next state differs in any state, reachable or not, is
patched. For a changed register the base's data keeps its own path, and the
patch adds only a condition, the cube of register values that every
difference needs, and the new value under it.

The patch joins a changed register's cone where the base has slack. The
stage first times the routed base on the flow's extraction and takes each
net's and each gate input's setup slack. For each changed register, worst
data pin first, it looks for a cut: an input of a base gate within ten gates
of the data pin, nearest the pin first, whose slack is at least 60 ps and
beats the data pin's by 40 ps. The cut takes the input (with any other input
of that gate on the same net) off its net and drives it with a new function:
the net itself, except under a cube of register values, where it takes a
constant or the new value. A cut stands only where every register that the
gate reaches, changed or not, then takes the new netlist's next state, which
the SAT solver proves. The base's late path thus gains no gate, and the
patch's gates sit on a branch whose slack pays for them. The read data
register, whose multiplexer closed at 0.9 ns only by threshold swaps, takes
CLIP and the revision this way, one to three gates before its data pin.

A changed register with no cut meets the patch at its data pin, in two
NAND2, or an AOI21 and an inverter, from the one spare group nearest the
register, so the base's late path gains two short gates and nothing else.
A new register is a spare flop, which joins the
nearest ungated leaf of the clock tree, takes the scan enable of its
neighbour and enters that neighbour's chain just ahead of it. The rest of
the patch is cut down to base nets of equal function wherever the SAT
solver proves one. It loads only base nets with 60 ps of slack or more,
register, port and macro outputs, and no net driven by a cell weaker than
x1, which can't drive a spare tens of um away; of the nets that carry one
function it loads the one with the most slack. It is mapped onto the spare
masters for the fewest levels first and then for area (ABC's ``map`` after
``dc2``), pricing a master that runs short higher until the pool holds the
patch. Each gate then takes the free spare nearest to where its nets pull
it. A net pulls as one whatever its fanout, a base net with under 200 ps of
slack pulls harder the less slack it has, and a cut and its base net pull
four times as hard, so that the gates on a late path sit by its base gates.
A base net that feeds three patch inputs or more reaches them through a
spare buffer placed among them.

The stage connects the spares on the base's routed database and routes the
changed nets. Where a path misses the setup margin on the global route's
estimate, the widest stage on it keeps the path's own load and moves its
other loads behind the nearest free spare buffer. It stops on any added,
removed, moved or resized cell, on a routing violation and on an antenna
violation, since no diode can be added.

The revision
------------

INFO's revision field comes from four tie cells of its own, one a bit,
which synthesis keeps (``nlec_revision``). In release 1.4's layout each bit
is a spare tie cell of its own. A later metal revision changes a bit by
moving its net from that tie cell to a free spare tie cell of the other
value in the nearest group.

Square derivative
=================

A chip that tiles its four ports two by two gives each Lesath-NLEC a
square slot. ``lesath_nlec_square`` is release 1.4's function in that slot,
as a new base-layer layout: the RTL in ``rtl/`` synthesized at the 1.0 GHz
grade's clock and laid out from the start, so CLIP and the revision are
ordinary synthesized logic. The top module stays ``lesath_nlec``, with
``NUM_PRODUCTS`` = 10 and the 1.0 GHz grade's constraint files, clocks,
modes, port budgets and power goals. ``make OUTLINE=square`` builds it in
``build/square`` from the files in ``flow/square``, which read the 2:1
block's flow files and leave them as they are, so both 2:1 grades keep
building their released layouts.

Outline
-------

Die and core are square. At 54% the core needs
(4,259.7 + 322.4 + 1,357.7) / 0.54 = 10,999 um2 for the cells, their scan
growth and the macros, which is 388.4 rows of 0.27 um. We fixed 388 rows,
54.13% at the floorplan (389 would give 53.84%), so the core is 104.76 um a
side. The die margin is four rows (1.08 um) on every side, which gives a
die of 106.92 um and 11,432 um2. The 2:1 block's wider east and west
margins only kept its die 2:1, and the routed square has no router marker
at its east and west pins.

Floorplan
---------

The lanes take the quadrants: 0 north-west, 1 north-east, 3 south-west and
2 south-east. The pins keep the 2:1 block's edges, layers and order
(``fir_`` west and ``ffe_`` east on M4 in lane order with lane 0 at the top,
``ring_`` mid-north and clocks, resets and scan mid-south on M5), so each
lane's ``fir_rx`` and ``ffe_res`` pins lie in its own half. The delay line
stands at the west edge at mid-height with its pins east, and the
``fir_tx`` pins beside it.

The tables stand flush with the north edge (T0, T1) and the south edge
(T3, T2), 20 um apart about the vertical centre line, with their pins
facing their own lane: the west tables are placed R0 and face west, the
east tables MY and face east. The band of 37.5 um between the north and
south tables carries the west and east buses, so a north and a south table
may share a column. We compared this with the tables on the quadrants'
centre lines, all facing east, at placement (run r21):

.. list-table::
   :header-rows: 1

   * - Figure at placement
     - Tables on the quadrants' centre lines
     - Tables beside the centre line (kept)
   * - Worst and total negative setup slack at SS
     - -37.0 ps, -261.0 ps
     - -36.2 ps, -101.4 ps
   * - Failing endpoints
     - 19
     - 9
   * - Global route overflow, wire length
     - 0, 267,894 um
     - 0, 266,797 um

The worst paths of both are the X1 weight multiplies, which the tree's
repair closes. The centre tables leave each lane's quadrant in one piece
outside its table, and both risks of the square stay small: the mailbox
reaches the south lanes' tables and weights with over 55 ps in hand, and
the delay line's window reaches every quadrant with over 75 ps.

Power grid, spares and scan
---------------------------

The grid is the 2:1 block's, with the M8 and M9 straps that carry the supply
pins at 16.2 um both ways (the 2:1 block ran its M9 straps at 21.6 um along
its longer side). The spare pool is release 1.4's, 32 groups of 19 spares
and a tie cell, on an 8 by 4 grid that puts every point of the core within
19.7 um of a group. Every spare is unused and tied off. The nine scan chains
take west-to-east slabs of their clock's flops as in the 2:1 block.

Power recovery
--------------

The 1.0 GHz grade's layout draws 16.7 mW outside the macros on the
workload, over the goal of 16.5 mW. Nearly all of it is switching and
internal power (leakage is 0.04 mW), and an LVT cell draws about a third
more internal power than its RVT twin (an SDFHx1 1.55 against 1.13 uW). So
after the tree's repair the square gives its setup slack back: a session of
its own (``flow/square/power.tcl``) runs the repair's power recovery down to
20 ps of setup margin, which moves cells with slack to higher thresholds and
smaller sizes. In the tree's own session the same command changed nothing.

Revision B of the 1.0 GHz grade
===============================

Release 1.4's 1.0 GHz grade draws 16.86 mW outside the macros on the
workload, over the goal of 16.5 mW, and its released layers can't change.
Revision B, ``lesath_nlec_b``, is that grade's next all-layer layout: the
RTL in ``rtl/`` synthesized at 1.0 GHz and laid out anew in the 2:1 block's
frozen outline, pins, macro places, power grid and spare pool, with a
fresh pool of release 1.4's mix (608 spares and 32 ties, all unused and
tied off). It has no step, no patch and no ``[frozen]`` table: its placed
netlist is proved against ``rtl/``. The top module and hand-off cell stay
``lesath_nlec``, with ``NUM_PRODUCTS`` = 10 and the 1.0 GHz grade's
constraint files, clocks, modes, port budgets and power goals, so revision
B drops into the chip in place of release 1.4's 1.0 GHz layout.
``make REVISION=b`` builds it in ``build/revb`` from the files in
``flow/revb``, which read the 2:1 block's flow files and leave them as they
are. The fast grade stays release 1.4's layout.

Revision B's synthesized netlist is 4,582.6 um2 of cells with their scan
growth, so with the macros' 1,357.7 um2 in the frozen core of
10,945.6 um2 the floorplan holds 54.27%, 0.23 points (25 um2) under the top
of the tolerance. That headroom bounds the synthesized netlist only: the
check judges the floorplan, and the cells that the recovery and the hold
repair add later show in the routed utilization.

The revision field in INFO reads 1 as in release 1.4, since the function is
the same. Neither the part nor the LEF tells the two layouts apart, so
revision B's hand-off views sit in a folder of their own
(``build/revb/lesath_nlec_rev_b``), and the integration notes give a
checksum of every view of both layouts.

Power recovery
--------------

After the tree's repair, a session of its own (``flow/revb/power.tcl``)
gives setup slack back for power in three steps, down to a fixed margin on
placement parasitics:

1. The router's power recovery sizes cells down without threshold swaps.
   With them, on revision B's first layout it took its whole pass back and
   changed no cell.
2. Each LVT or SLVT cell on a timed path goes to RVT (SLVT to LVT where RVT
   is too slow) if the worst slack at its pins stays at the margin, flops
   first, since their clock pins switch every cycle, then by falling slack.
   The clock tree, the clock gates and the spare pool keep their
   thresholds.
3. Swaps on paths that a neighbour's new input load took under the margin
   are undone until no end is under it.

The margin is 20 ps: the ECO's own setup margin of 10 ps, so that the ECO
after routing does not buy the saving back, plus 9.63 ps, the most by which
the placement estimate of the tree's database read one of the 50 worst
functional register ends above the sign-off's parasitics of the finished
layout (``make estimate_delta`` on release 1.4's 1.0 GHz grade, run r24;
the square's worst ends read 4.6 ps better at sign-off). No stage reads a
margin or a figure from a build.

The global route does no repair in revision B. Its estimate reads the
recovered paths worse than the sign-off does, and its setup repair, which
sizes all cells together before detailed routing, took 3,400 of the
recovered cells back to LVT and SLVT on the second layout. The ECO after
routing repairs setup and hold on the flow's extraction of the routed
layout, which reads setup worse than the sign-off at every worst end.

Derivative with a 512-symbol delay buffer
=========================================

A PHY whose echo path through the DAC, the hybrid, the ADC and the linear
FIR is longer than 240 symbol times cannot place the window on its echo.
``lesath_nlec_d512`` doubles the transmit-symbol delay buffer to 512 symbol
times, so the bulk delay runs from 16 to 496, and keeps the rest of the
function. The buffer moves to the tables' macro, ``fakeregfile_128x64``, so
the chip's memory list does not grow. It is a new base-layer layout at
1.0 GHz in a 2:1 outline of its own, with revision B's flow, spare pool and
power recovery. ``make DELAY=512`` builds it in ``build/d512`` from the
files in ``flow/d512``, which read revision B's and the 2:1 block's flow
files and leave them as they are.

Depth parameter
---------------

The top takes a second parameter, ``DELAY_SYMBOLS``, beside
``NUM_PRODUCTS``. It sets the delay line's depth, the widths of the write,
fetch and jump positions and of the macro's addresses, BULK_DELAY's width
and range (16 to ``DELAY_SYMBOLS`` - 16) and INFO[8]:

.. list-table::
   :header-rows: 1

   * - ``DELAY_SYMBOLS``
     - Delay RAM
     - Position, word
     - BULK_DELAY
     - INFO[8]
     - Designs
   * - 256 (default)
     - ``nlec_sram_64x64``, 64 words
     - [7:0], position[7:2]
     - [7:0], 16 to 240
     - 0
     - every released design
   * - 512
     - ``nlec_sram_128x64``, 128 words
     - [8:0], position[8:2]
     - [8:0], 16 to 496
     - 1
     - ``lesath_nlec_d512``

The wrapper of the delay RAM is chosen by the define ``NLEC_DELAY_512``
and not by a generate block. A generate block is a scope of its own, so it
would have renamed ``u_delay/u_ram`` in every released layout. The same
define gives ``DELAY_SYMBOLS`` its default of 512, because the sign-off's
bench may not override a parameter of the design. Each level names its
depth once: ``design_d512.json`` sets the define for the design and the
bench, and the Makefile sets it for synthesis, the equivalence proofs, the
simulator runs and the formal proofs (``RTL_DEFINES``). The released levels
set nothing and elaborate 256.

At the default, ``rtl/`` is release 1.6's design. Its synthesized netlist is
byte for byte release 1.6's, and ``make release_equivalence`` proves it
equal at every port to release 1.6's RTL, which it rebuilds from ``rtl/``
with a reverse patch and checks file by file against their hashes.

At 512 the sweep clears the buffer's 128 words over its whole length, in
parallel with the tables, so the first accepted ``fir_`` transfer stays at
edge R+130. The read restarts seven symbols behind its new place after a
reload, as at 256, so a reload still completes within 12 cycles. The write
leads the read by 14 to 501 positions, so no read meets a write on one word.

A block of 256 symbol times keeps only BULK_DELAY[7:0], so a driver that
writes 300 to it gets 44, which is accepted. Software must therefore read
INFO[8] before it writes BULK_DELAY, and never rely on a refusal for a value
wider than the register.

Outline and floorplan
---------------------

The derivative's synthesized netlist is 4,260.7 um2 of cells and 322.7 um2
of scan growth (4,427 flops), and its macros are five of 280.9 um2, so at
54% the core needs (4,260.7 + 322.7 + 1,404.5) / 0.54 = 11,089 um2, which
is 275.8 rows of 0.27 um at 2:1. We fixed 276 rows: a core of 149.04 x
74.52 um at 53.91% (275 rows would give 54.31%). The die margins are the 2:1
block's, 2.16 um east and west and 1.08 um north and south, so the die is
153.36 x 76.68 um (11,759.6 um2) and stays 2:1 to the site.

The floorplan is revision B's in the larger core, with two changes. The
delay line's macro is now 33.6 um tall at the west edge, at mid-height and
facing east, and the ``fir_tx`` pins stand beside it. This leaves 18.5 um of
west edge above and below it for the ``fir_rx`` pins, against 21 um in the
2:1 block. The east tables stand 5.4 um (one strap pitch) east of their
places in revision B's rule. In those places lane 2's products spread
around its table, and their nets overflowed M6 over the south tables at
global route. Shifted, the products sit west of the table, as in revision B.
We measured both at placement (run r26):

.. list-table::
   :header-rows: 1

   * - Placement
     - Worst setup at SS
     - Trial route M6 demand
     - Overflow
     - Window to the lanes, worst slack
   * - revision B
     - -51.9 ps
     - 64,106
     - 0
     - 40.3 ps
   * - derivative, revision B's places
     - -31.0 ps
     - 76,975
     - 0 (41 edges at global route)
     - 43.9 ps
   * - derivative, east tables 5.4 um east
     - -22.5 ps
     - 68,110
     - 0
     - 49.4 ps

The ``fir_rx`` inputs kept 310 ps or more of slack to their pin registers
and the samples over 660 ps to the lanes, so the narrower west edge costs
nothing in timing.

Clock tree
----------

A macro's clock gates take their clock from a buffer of their own that taps
the register tree. Revision B taps two levels above the leaf buffer nearest
the gates. There, lane 3's table tapped a net 20 um west of the table,
shared with the delay line's gates and 9 ps later than the other tables'
taps, so its pins saw the clock 0.6 ps after its registers (run r24). The
derivative takes, of the tree's nets that see the clock no later than that
tap at placement, the one whose driver lies nearest the gates
(``MACRO_GATE_TAP = nearest``). The tap is then never later and never
farther than revision B's rule would give. The nearest tap without the
bound on its arrival clocked three macros after their registers.

Power recovery
--------------

The derivative runs revision B's recovery after the tree's repair, down to
10 ps of setup on placement parasitics. The margin is derived as for
revision B, from the layout before it: the ECO's own 10 ps plus the most by
which the placement estimate of revision B's tree database read one of its
50 worst functional ends above the sign-off's parasitics of revision B's
finished layout. ``make REVISION=b estimate_delta`` found no such end: the
estimate read every one of them 1.74 ps or more worse (14.2 ps on average),
so the margin adds nothing to the ECO's.
