==========================
Lesath-NLEC release notes
==========================

Lesath-NLEC is the nonlinear echo canceller for one port of a quad-port
10GBASE-T PHY, one flat ASAP7 block with five SRAM macros. Only the branch
is kept, so each release is named by its commit. The README's table of
releases gives each release's commit, release run and state, and the run
records hold the report lines behind every figure below.

Release 1.7: a derivative with a 512-symbol delay buffer
========================================================

Release 1.7 is commit 319a8e2, signed off in the release run r27 of run
r26's attempt 4 (`run r26 <../runs/r26_d512_closure.rst>`__,
`run r27 <../runs/r27_release.rst>`__).

``lesath_nlec_d512`` doubles the transmit-symbol delay buffer to 512 symbol
times, so BULK_DELAY runs from 16 to 496, for a PHY whose echo path is
longer than 240 symbol times. The buffer moves to the tables' macro,
``fakeregfile_128x64``, so the chip's memory list does not grow. It is a new
base-layer layout at 1.0 GHz in a 2:1 outline of its own, with revision B's
flow, spare pool and power recovery (``make DELAY=512``, see the
specification, Derivative with a 512-symbol delay buffer). Every released
layout keeps its bytes.

- **Parameter.** ``rtl/`` has a second top-level parameter,
  ``DELAY_SYMBOLS`` (256 or 512), for the delay line's depth, the positions'
  and addresses' widths, BULK_DELAY's width and range and INFO[8]. The
  define ``NLEC_DELAY_512`` chooses the delay RAM's wrapper with no new
  scope and sets the default, because the bench may not override a
  parameter. At the default every released netlist is byte for byte
  release 1.6's, and ``make release_equivalence`` (in CI) proves ``rtl/``
  equal to release 1.6's RTL at every port.
- **Depth of a level.** ``design_d512.json`` and the Makefile's
  ``RTL_DEFINES`` give the derivative's depth to every check: the bench on
  RTL and netlists, synthesis, equivalence, mutants, coverage, the reset
  X-check and the formal proofs.
- **Bench.** The bench takes the depth from the define and checks INFO[8].
  At 256 it drives release 1.6's stimulus pin for pin. At 512 it adds bulk
  delays of 241, 256, 257 and 496, refused writes of 15 and 497, reloads in
  both directions in mid-traffic and within 12 cycles at both ends, the
  sweep of the 128-word buffer with the first transfer at R+130, and
  symbols below 0 as code 0 at a delay of 496. ``make depth_mutants``
  catches INFO[8] inverted and the write position's top bit stuck at both
  depths.
- **Layout.** 276 rows, a die of 153.36 x 76.68 um (11,759.6 um2), 53.92% at
  the floorplan. The east tables stand 5.4 um east of revision B's places,
  which kept lane 2's products west of its table and the global route free
  of overflow. The macros' clock gates tap the nearest tree net no later
  than revision B's tap, so every macro is clocked ahead of its registers.
  The power recovery's margin is 10 ps, derived from revision B's layout.
- **Result.** SIGNOFF PASS with the release bars: +18.9 ps of setup at SS,
  +7.1 ps of hold at FF, 54.0 mW on the workload and **15.91 mW** outside
  the macros against 16.5 mW, SLVT 6.13%, IR drop 2.38% with the delay
  buffer counted at 3.5 mW.
- **Software.** A released block keeps only BULK_DELAY[7:0]. Software
  reads INFO[8] before it writes BULK_DELAY and never relies on a refusal
  for a value wider than the register.
- **Documents.** The README is short again, with one picture and a column
  per hand-off design, and these release notes hold the detail that it
  carried.

The same release run rebuilt release 1.4's bases and patched layouts of
both grades, the square and revision B to run r25's DEFs, with run r25's
verdicts.

Known weaknesses added in 1.7:

- The proof against release 1.6's RTL compares ports with the registers
  free, because the reference names its registers by cell number. The
  byte-equal netlists cover the registers.
- Each 512-only test of the bench runs in one seed, and the bench's 12 runs
  took 39.1 s at 512 on a loaded machine, close to its 40 s.
- The rule that a released block keeps 44 of a write of 300 is not run on
  a released level, whose stimulus is frozen at release 1.6's.
- The reload-length test at 512 runs the ring clock at four core cycles
  while it measures, and takes a refused write as its reference time. Its
  eight trials at full rate reach a few symbol positions, not all.
- Clearing the buffer's words for symbols -512 to -502 cannot be seen at
  the ports at any allowed delay. The R+130 test moves symbol and sample
  acceptance together, so a gate that opened early for symbols alone would
  show only in later windows.
- The derivative's floorplan and pin scripts are copies of the 2:1 block's
  with their changes, as the square's are, because the released scripts
  are not edited.

Release 1.6: revision B of the 1.0 GHz grade
============================================

Release 1.6 is commit fe5b10f, signed off in the release run r25 of run
r24's attempt 3 (`run r24 <../runs/r24_revb_closure.rst>`__,
`run r25 <../runs/r25_release.rst>`__).

Revision B (``lesath_nlec_b``) is the 1.0 GHz grade's next all-layer layout:
``make REVISION=b`` synthesizes ``rtl/`` and lays it out in ``build/revb`` in the
2:1 block's frozen outline, pins, macro places, power grid and spare pool,
from the files in ``flow/revb`` (see the specification, Revision B of the
1.0 GHz grade). It is release 1.4's function laid out anew, and it meets
the grade's power goal, so it replaces release 1.4's patched layout as the
1.0 GHz grade's hand-off. CLIP and the revision are ordinary synthesized
logic, and the 608 spares and 32 ties are all unused. The released flow
files are not edited, so release 1.4's layouts of both grades and the
square still build to their released DEFs.

- **Power.** A session after the tree's repair sizes cells down with the
  router's power recovery, then takes LVT and SLVT cells to RVT where the
  worst slack at their pins stays at 20 ps (flops first), and the global
  route does no repair of its own. The margin is the ECO's 10 ps plus
  9.63 ps, the most by which the placement estimate read a worst end above
  the sign-off (``make estimate_delta``, run r24). Power outside the macros
  went from 16.86 mW (the same layout without a working recovery) to
  **15.86 mW**, 0.64 mW under the goal of 16.5 mW, against a spread of
  0.19 mW between like trials.
- **Outline.** The die, rows, macros, pins and power grid equal release
  1.4's 1.0 GHz DEF (``make REVISION=b outline_compare``), and the LEF equals
  release 1.4's in size and every pin. 54.27% at the floorplan.
- **Sign-off.** SIGNOFF PASS, recorded, with +22.5 ps of setup at SS and
  +6.5 ps of hold at FF, 7.74% SLVT and 2.38% IR drop (run r24, attempt 3).
  The timing ECO after routing added 36 hold buffers and sized 16 cells up,
  and lowered no threshold (``make REVISION=b eco_changes``).
- **Release run.** From a clean clone of fe5b10f with an empty build
  folder, revision B's DEF came out to the working folder's bytes and gave
  SIGNOFF PASS with ``--release``. Release 1.4's layouts of both grades and
  the square came out to r23's DEFs with r23's verdicts: the fast grade and
  the square SIGNOFF PASS with ``--release``, and release 1.4's 1.0 GHz
  layout not signed off (16.86 mW, goal 16.5) (run r25). **The 1.0 GHz
  grade of release 1.6, revision B, is signed off.**
- **Hand-off.** The views are in ``build/revb/lesath_nlec_rev_b``, named
  ``lesath_nlec`` as release 1.4's. The integration notes list a checksum of
  every view of both 1.0 GHz layouts (``make REVISION=b handoff_checksums``),
  which ``handoff_checksums_check`` compares and ``handoff_checksums_fault``
  shows failing on swapped views.

Power on the workload by unit, from ``make power_report`` (mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.4, 1.0 GHz (r23)
     - Revision B, no working recovery (r24, attempt 1)
     - Revision B (r24, attempt 3)
   * - Volterra sections, registers and logic
     - 3.86, 6.15
     - 3.86, 6.19
     - 3.72, 5.54
   * - clock tree buffers
     - 2.14
     - 2.20
     - 2.20
   * - table units
     - 1.73
     - 1.73
     - 1.68
   * - estimate and residual
     - 1.04
     - 1.03
     - 0.96
   * - sample slots, flags and residual registers
     - 0.60
     - 0.60
     - 0.58
   * - delay line
     - 0.52
     - 0.53
     - 0.50
   * - ring node and mailbox
     - 0.32
     - 0.31
     - 0.29
   * - pin registers, reset and sweep
     - 0.30
     - 0.23
     - 0.22
   * - output ports
     - 0.15
     - 0.14
     - 0.13
   * - hold buffers
     - 0.05
     - 0.04
     - 0.04
   * - outside the macros (sign-off)
     - 16.86
     - 16.86
     - 15.86

Closed in release 1.6:

- The 1.0 GHz grade's power goal, open since release 1.1, by revision B:
  15.86 mW outside the macros against 16.5 mW, with every other sign-off
  check passed (run r24).
- ``make signoff`` runs its reports (hold, clock gates, power, area, closure
  map) after a failing sign-off too and then exits with the failure. The
  release run r25 shows it on release 1.4's 1.0 GHz grade.
- The review's findings DR-22 to DR-25 are in the
  `plan review <design_review.rst>`__, each with its covering run.

.. figure:: ../runs/r24_revb_routed.png
   :width: 600px
   :alt: Release 1.6's revision B of the 1.0 GHz grade, run r24, attempt 3

   Release 1.6's revision B of the 1.0 GHz grade, run r24, attempt 3.

Release 1.5: the square derivative
==================================

Release 1.5 is commit f663898, signed off in the release run r23 of run
r22's attempt 3 (`run r22 <../runs/r22_square_closure.rst>`__,
`run r23 <../runs/r23_release.rst>`__). It also rebuilt release 1.4's
2:1 layouts in r23 to r19's DEFs, with release 1.4's verdicts: the fast
grade SIGNOFF PASS with ``--release``, the 1.0 GHz grade not signed off
(power outside the macros 16.86 mW, goal 16.5).

``lesath_nlec_square`` is release 1.4's function for a chip that gives each
port a square slot, so that the chip can tile its ports two by two. It is
a new base-layer layout, not a patch: ``make OUTLINE=square`` synthesizes
``rtl/`` and lays it out in ``build/square`` from the files in
``flow/square``, at the 1.0 GHz grade's clock, constraints, budgets and
power goals (see the specification, Square derivative). The released 2:1
flow files are not edited, so both grades of release 1.4 still build their
released layouts.

- **Outline.** A square core of 388 rows (104.76 um) at 54.13% with the
  spares beside it at 54.78%, 1.08 um margins on every side, and a die of
  106.92 x 106.92 um (11,432 um2, against at most 108.0 um a side and
  11,664 um2).
- **Floorplan.** Lanes in quadrants, tables flush with the north and south
  edges 20 um apart about the centre line and facing their lanes, the delay
  line at the west edge. It was kept over tables on the quadrants' centre
  lines for its total negative slack at placement (-101.4 against
  -261.0 ps, `run r21 <../runs/r21_square_floorplans.rst>`__).
- **Power.** A power recovery after the clock tree gives the setup slack
  back as higher thresholds and smaller cells, which took the power outside
  the macros from 16.71 to 16.37 mW (goal 16.5 mW, run r22).
- **Sign-off.** SIGNOFF PASS, recorded, with +37.7 ps of setup at SS and
  +7.5 ps of hold at FF (run r22, attempt 3), and SIGNOFF PASS with
  ``--release`` in the release run r23 from a clean checkout, which also
  rebuilt both 2:1 grades to release 1.4's DEFs with r19's verdicts. **The
  square derivative of release 1.5 is signed off.** Its placed netlist is
  proved equal to ``rtl/``, and the same proof on the 2:1 base's netlist
  fails. The hand-off views carry the cell name ``lesath_nlec_square``, with
  the pin table of its own in the integration notes.

Closed in release 1.5:

- The square derivative ``lesath_nlec_square``, signed off at 1.0 GHz with
  its power goals met (16.37 mW outside the macros), the first layout of
  this function to meet the goal of 16.5 mW. Its floorplan check fails on
  the 2:1 floorplan, its equivalence proof on the 2:1 base's netlist, and
  its hand-off check on views named ``lesath_nlec``.
- ``frozen``'s count of 4 cells added in release 1.4 is the four spare tie
  cells that the patch wired. Their names, masters and places are the
  base's, so no cell of the base changed
  (`run r20 <../runs/r20_frozen_count.rst>`__).
- The patched layouts' pictures with the used spares marked
  (``make spare_picture``, `r18_patched_spares.png
  <../runs/r18_patched_spares.png>`__, `r18_fast_patched_spares.png
  <../runs/r18_fast_patched_spares.png>`__).
- CLIP's priority of a full-scale residual over a clearing write at the same
  edge, proved on the mailbox (``make clip_priority``) and checked in every
  ``make sim`` run and in the square's extra bench, each failing on a
  mailbox in which the clear wins.

.. figure:: ../runs/r22_square_routed.png
   :width: 600px
   :alt: Release 1.5's square derivative, run r22, attempt 3

   Release 1.5's square derivative, run r22, attempt 3.

Release 1.4: a metal-only change on spare cells
===============================================

Release 1.4 is commit e37bfbb, the commit that the release run r19 signed
off, on the layouts of run r18's attempt 14
(`run r18 <../runs/r18_patch.rst>`__, `run r19 <../runs/r19_release.rst>`__).
Its bases are named by bf529cb, the commit from which r19 built them in a
clean checkout (DEFs 5a9a84f5... and fe3dcf65...), and 1f1c74d adds only
r19's record. The bases' own sign-offs are those of
`run r17 <../runs/r17_eco_base.rst>`__, and r19 rebuilt them.

Release 1.4 adds CLIP (0x0005, write-one-to-clear flags of full-scale
residuals, one a lane) and the revision field INFO[7:4], which reads 1. The
change is made as after tape-out: a base layout holds release 1.3's function
and a pool of spare cells, and ``make patch`` derives the change from the new
RTL and connects it to the spares in metal only (see the specification,
Metal revisions and spare cells). The base holds 608 spare cells and 32 tie
cells in the base layers, and the timing ECO runs on the flow's own
extraction. In the fast grade's base the ECO holds SLVT under 24.5%. The
patch uses 208 spares in each grade (``make patch``, ``make GRADE=fast
patch``) and is joined to the base's cones on branches with slack.

- **The 1.0 GHz grade of release 1.4 is done as far as release 1.3's was.**
  Its patched layout (run r18, attempt 14) signed off with SIGNOFF OPEN on
  the power goal alone: 28 checks passed, ``frozen`` among them, which judged
  the base layers, pins, pin order, outline and ports unchanged from the
  base, and ``equiv`` and ``rtl`` against the new RTL. Its base is not
  signed off either (power outside the macros 16.78 mW, goal 16.5).
- **The fast grade of release 1.4 is signed off.** Its patched layout
  (attempt 14) gave SIGNOFF PASS with its figures recorded, and its base
  gave SIGNOFF PASS, recorded. The patch joins 15 of the 16 changed
  registers' cones on branches whose slack pays for its gates, so the
  base's late paths, the read data's among them, gain no gate. The earlier
  patches, joined at the data pins, missed setup in the fast grade by
  76.6 ps and more (run r18).
- A clean checkout with an empty build folder rebuilt both grades' base and
  patched DEFs byte for byte. The hand-off views of both grades are rebuilt
  from the patched layouts, and their pins agree with the pin table. The
  release run r19, from a clean clone, gave SIGNOFF PASS for the fast grade
  with ``--release`` and failed the 1.0 GHz grade on its power goal alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz base (r17)
     - 1.0 GHz, 1.4 (r18)
     - Fast base (r17)
     - Fast, 1.4 (r18)
   * - sign-off
     - OPEN on the power goal, recorded
     - OPEN on the power goal, recorded
     - PASS, recorded
     - PASS, recorded
   * - setup at SS, func
     - +27.6 ps
     - +27.7 ps
     - +33.0 ps
     - +32.5 ps
   * - hold at FF
     - +7.1 ps
     - +7.1 ps
     - +7.5 ps
     - +7.5 ps
   * - power, total / outside the macros (goal 16.5 at 1.0 GHz, 19.5 fast)
     - 52.41 / 16.78 mW
     - 52.50 / 16.86 mW
     - 57.13 / 19.28 mW
     - 57.22 / 19.37 mW
   * - SLVT share (cap 25%)
     - 11.30%
     - 11.30%
     - 24.37%
     - 24.37%
   * - cells added, removed, moved, resized (``frozen``)
     -
     - 4, 0, 0, 0
     -
     - 4, 0, 0, 0
   * - nets rerouted (``frozen``)
     -
     - 363
     -
     - 366
   * - spares used, of 608
     -
     - 208
     -
     - 208
   * - IR drop
     - 2.39%
     - 2.39%
     - 2.55%
     - 2.55%

The utilization at the floorplan is 54.44% of the design's own cells in the
1.0 GHz grade and 55.10% with the spares. Routed, with the spares and taps,
it is 57.55% (58.01% in the fast grade, whose floorplan holds 54.41% of the
design's own cells). The CLIP logic costs 0.08 mW on the workload outside
the macros in the 1.0 GHz grade (16.78 to 16.86 mW) and 0.09 mW in the fast
grade (19.28 to 19.37 mW). We did not split those figures by cell.

Closed in release 1.4:

- CLIP and the revision in both grades by a metal-only patch on spare cells
  (run r18). The patch is cut into each changed register's cone where the
  base's timing on the flow's extraction leaves slack for its gates, so the
  read data register, whose multiplexer the fast grade closed only by
  threshold swaps, takes CLIP one to three gates before its data pin. The
  fast grade, which missed by 76.6 ps with a patch at the data pins, signs
  off with +32.5 ps.

Open in release 1.4:

- ``signoff/pending`` holds the power outside the macros, 16.86 mW in
  release 1.4's 1.0 GHz grade (16.78 mW in its base, 16.68 mW in release
  1.3) against 16.5 mW. The area measures left it at 16.60 mW, and the
  macros' clock buffers and larger gates added 0.07 mW of clock power,
  which the release takes for the hold margin at the macros. Flops from RVT
  in synthesis (16.62 mW, and the utilization over its tolerance), the
  multiply's operands in the other order (the same netlist) and the tree
  builder's settings and steps after it (no BUFx4 could go at a gain) did
  not lower it. What is left is mostly the lanes' Volterra multiply, update
  and product logic (6.6 mW) and their registers (3.8 mW), which work on
  every symbol. This row stays for release 1.4's layout, which ``make
  signoff`` still builds and judges. Revision B of release 1.6, a new
  layout of the same function in the same outline and pins, meets the goal
  (15.86 mW) and is the 1.0 GHz grade's hand-off.

.. figure:: ../runs/r18_patched_routed.png
   :width: 600px
   :alt: Release 1.4's patched 1.0 GHz grade, run r18, attempt 14

   Release 1.4's patched 1.0 GHz grade, run r18, attempt 14.

.. figure:: ../runs/r18_fast_patched_routed.png
   :width: 600px
   :alt: Release 1.4's patched fast grade, run r18, attempt 14

   Release 1.4's patched fast grade, run r18, attempt 14.

Release 1.3: the fast grade
===========================

Release 1.3 is commit f224554, with the release run r16 for both grades
(`run r16 <../runs/r16_release.rst>`__). It adds a second speed grade at a
0.9 ns core clock in the same outline and pins: 1.2's netlist closed by the
layout's threshold repair (`run r15 <../runs/r15_fast_closure.rst>`__),
built by ``make signoff GRADE=fast``, with ``make closure_map`` to sort the
endpoints. The 1.0 GHz grade is the layout of 1.2, rebuilt from the same
checkout as the fast grade.

Releases 1.1 to 1.3 have the outline, the pins and the frozen
``NUM_PRODUCTS`` = 10 of 1.0, and the same behaviour at every port. The
bench and the reference model are those of 1.0, and the RTL of 1.3 is that
of 1.1. The release run of 1.3, r16, started from a clean checkout of commit
f224554 with an empty build folder and ran ``make signoff`` and ``signoff
run --release`` for each grade. The fast grade gave SIGNOFF PASS in both,
so **the fast grade of release 1.3 is signed off.** The 1.0 GHz grade is
1.2's layout to the same DEF. Its ``make signoff`` ended with SIGNOFF OPEN
and its release check failed, both on the goal on the power outside the
macros alone (16.68 mW against 16.5 mW), as in 1.2, so **the 1.0 GHz grade
is not signed off.**

Closed in release 1.3:

- The fast grade at a 0.9 ns core clock, signed off in the release run r16
  with +30.3 ps of setup at SS and +4.5 ps of hold at FF, 56.9 mW on the
  workload and 19.05 mW outside the macros. 1.2's layout at 0.9 ns missed by
  59.2 ps on 320 endpoints, nearly all in the X1 multiplies, the X2 adder
  trees and the weight update, and all of it cell delay. The fast grade
  keeps 1.2's netlist, synthesized at 1000 ps, since synthesis at 900 ps
  added 85 um2 and broke the utilization target, and the layout's repair
  closes it by moving the late cones to SLVT (23.18% of the cells, against
  the cap of 25%). ``make closure_map`` sorts every endpoint near zero by
  path class and unit.
- ``make signoff GRADE=fast`` builds and signs off the fast grade in
  ``build/fast`` from the same RTL, constraint files and flow, and its
  hand-off compares its LEF's pins with the 1.0 GHz grade's. ``make ci``
  takes the fast grade through its bench, placement, floorplan check and
  early sign-off.

.. figure:: ../runs/r16_fast_routed.png
   :width: 600px
   :alt: Routed block of the fast grade, run r16

   Routed block of the fast grade, run r16.

Release 1.2: area
=================

Release 1.2 is commit 7b639e7, with the release run r14
(`run r14 <../runs/r14_release.rst>`__). It is not signed off: the power
outside the macros is 16.68 mW against the goal of 16.5 mW. It
synthesizes at the highest effort without a power weight and with SLVT
priced a tenth above its twins (`run r12 <../runs/r12_area.rst>`__), feeds
the macros' clock gates ahead of their registers
(`run r13 <../runs/r13_macro_clocks.rst>`__) and adds ``make area_report``,
and its release run runs the floorplan check.

Closed in release 1.2:

- Utilization with scan flops at the floorplan: 56.20% to 54.44%. The
  synthesis now runs at its highest effort, gives power no weight beside
  area and prices SLVT a tenth above its twins, which took 192 um2 off the
  cells at the floorplan with the RTL of 1.1 (run r12). The weight had
  saved no power once the effort was raised.
- The macros are clocked 21 to 28 ps ahead of their units' registers at SS,
  where 1.1 clocked them 35 to 48 ps after. Each macro's two clock gates
  share a buffer fed two levels above the nearest leaf buffer. No hold
  buffer sits at a macro pin or in front of the tables' write logic, and the
  hold buffers fell from 331 to 156 (run r13).
- ``make area_report`` splits the cell area by class and unit at the
  floorplan and after routing. ``make signoff`` runs the floorplan check, so
  the release run shows the utilization target.

.. figure:: ../runs/r14_routed.png
   :width: 600px
   :alt: Routed block of the 1.0 GHz grade, run r14

   Routed block of the 1.0 GHz grade, run r14.

Release 1.1: power
==================

Release 1.1 is commit 35d9af7, with the release run r11
(`run r11 <../runs/r11_release.rst>`__). It adds clock gates on the macro
ports, on the lanes' samples, pin and read registers and on SEL, product
and sample slots, stitches the scan chains by clock gate and weights power
in synthesis (`run r10 <../runs/r10_power.rst>`__). It is not signed off:
the power outside the macros is 16.64 mW (goal 16.5) and the utilization at
the floorplan 56.20% (54 +/- 0.5).

Release 1.0
===========

Release 1.0 is commit 0055d35, signed off in the release run r09
(`run r09 <../runs/r09_release.rst>`__). It is the first release, closed at
1.0 GHz at SS with hold repaired at its cause and hand-off views for both
modes. It draws 61.5 mW, 18.9 mW of it outside the macros.

Figures by release
==================

.. list-table::
   :header-rows: 1

   * - Target
     - Requirement or goal
     - 1.0 (r09)
     - 1.1 (r11)
     - 1.2 (r14)
     - Fast grade, 1.3 (r16)
     - Square, 1.5 (r22)
     - Revision B, 1.6 (r24)
   * - Core clock at SS
     - 1.0 GHz, setup slack >= 0
     - +35.2 ps
     - +34.4 ps
     - +37.8 ps
     - 0.9 ns: +30.3 ps
     - +37.7 ps
     - +22.5 ps
   * - Setup at TT and FF, func
     - >= 0
     - +291.9 ps, +338.5 ps
     - +262.1 ps, +319.7 ps
     - +268.4 ps, +319.7 ps
     - +205.1 ps, +244.2 ps
     - +250.3 ps, +310.8 ps
     - +243.2 ps, +307.0 ps
   * - Hold at FF, TT and SS
     - >= 0
     - +4.4, +8.8, +13.4 ps
     - +3.4, +10.3, +12.7 ps
     - +5.0, +10.6, +15.0 ps
     - +4.5, +9.4, +15.4 ps
     - +7.5, +12.2, +21.2 ps
     - +6.5, +13.3, +21.9 ps
   * - Scan shift (both clocks 100 MHz), setup at SS, TT, FF and hold at FF
     - >= 0
     - +783.6, +858.0, +897.0 ps, +4.4 ps
     - +742.9, +832.9, +881.2 ps, +3.4 ps
     - +723.1, +821.0, +873.0 ps, +5.0 ps
     - +637.7, +729.0, +777.1 ps, +4.5 ps
     - +733.8, +827.8, +876.9 ps, +7.5 ps
     - +708.6, +812.8, +867.1 ps, +6.5 ps
   * - Power on the workload, TT (estimate)
     - 1.1: at most 55.0 mW
     - 61.5 mW
     - 52.3 mW
     - 52.3 mW
     - 56.9 mW (goal 61.0)
     - 52.0 mW
     - 51.5 mW
   * - Power outside the macros, TT
     - 1.1: at most 16.5 mW
     - 18.86 mW
     - **16.64 mW, open**
     - **16.68 mW, open**
     - 19.05 mW (goal 19.5)
     - 16.37 mW
     - 15.86 mW
   * - Of it registers, logic, clock tree, leakage
     - none
     - 7.55, 8.55, 2.76, 0.68 mW
     - 5.74, 8.60, 2.30, 0.68 mW
     - 5.78, 8.49, 2.41, 0.69 mW
     - 6.61, 9.74, 2.70, 0.73 mW
     - 5.89, 8.01, 2.47, 0.69 mW
     - 5.67, 7.71, 2.48, 0.67 mW
   * - Macro power, Liberty plus the requirements' 15.0 mW (estimate)
     - none
     - 42.6 mW
     - 35.6 mW
     - 35.6 mW
     - 37.9 mW
     - 35.6 mW
     - 35.6 mW
   * - Skew at the port registers, SS
     - sign-off's limit: 50 ps (clk_core)
     - 10.8 ps
     - 10.4 ps
     - 11.0 ps
     - 11.9 ps (limit 45 ps)
     - 10.0 ps
     - 12.1 ps
   * - Clock insertion at the port registers, SS
     - none stated
     - 176.6 ps
     - 196.0 ps
     - 195.2 ps
     - 198.9 ps
     - 207.3 ps
     - 197.0 ps
   * - Clock skew, clock slew at TT
     - sign-off's limit: 60 ps slew
     - 25.5 ps, 32.7 ps
     - 25.5 ps, 27.7 ps
     - 19.6 ps, 26.4 ps
     - 19.4 ps, 26.6 ps
     - 17.1 ps, 25.9 ps
     - 22.5 ps, 26.8 ps
   * - Residual latency
     - at most 4 cycles
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4
   * - Table update visible
     - from symbol n+5
     - n+5
     - n+5
     - n+5
     - n+5
     - n+5
     - n+5
   * - Weight update visible
     - by symbol n+8
     - n+4
     - n+4
     - n+4
     - n+4
     - n+4
     - n+4
   * - Peak and sustained throughput
     - 4.0 and 3.2 Gsymbol/s
     - 4.000, 3.200
     - 4.000, 3.200
     - 4.000, 3.200
     - 4.444, 3.556 (goal 4.44 and 3.55)
     - 4.000, 3.200
     - 4.000, 3.200
   * - SLVT share
     - at most 25% of cells
     - 8.81%
     - 7.43%
     - 10.06%
     - 23.18%
     - 12.03%
     - 7.74%
   * - Static IR drop
     - at most 3% a rail
     - 2.73%
     - 2.40%
     - 2.39%
     - 2.55%
     - 2.43%
     - 2.38%
   * - Outline
     - 2:1; die at most 11,595 um2
     - 152.28 x 76.14 um
     - same
     - same
     - same
     - square, at most 108.0 um a side and 11,664 um2: 106.92 x 106.92 um
     - 152.28 x 76.14 um, release 1.4's outline, pins and grid
   * - Utilization with scan flops at the floorplan
     - 54% +/- 0.5
     - 53.99%
     - **56.20%, open**
     - 54.44%
     - 54.41%
     - 54.13%
     - 54.27%
   * - Signal layers
     - up to M7
     - M2 to M7
     - M2 to M7
     - M2 to M7
     - M2 to M7
     - M2 to M7
     - M2 to M7
   * - DRC
     - no class beyond a stock block's
     - 0 router markers
     - 0 router markers
     - 0 router markers
     - 0 router markers
     - 0 router markers
     - 0 router markers
   * - Scan
     - full scan, 9 chains, flushed
     - 4,343 flops
     - 4,419 flops
     - 4,419 flops
     - 4,419 flops
     - 4,423 flops
     - 4,423 flops
   * - Cells
     - about 50,000 planned; at most 64,000
     - 30,569 synthesized, 32,505 placed
     - 32,003 synthesized, 34,337 placed
     - 29,582 synthesized, 32,162 placed
     - 29,582 synthesized, 32,420 placed
     - 29,526 synthesized, 32,660 placed
     - 29,526 synthesized, 33,014 placed
   * - Cell area at the floorplan, routed
     - none
     - 4,552.2 um2, 4,746.0 um2
     - 4,794.4 um2, 5,000.0 um2
     - 4,601.8 um2, 4,819.2 um2
     - 4,598.4 um2, 4,845.7 um2
     - 4,582.6 um2, 4,817.1 um2
     - 4,582.6 um2, 4,773.4 um2
   * - Routed utilization, with taps
     - none
     - 56.32%
     - 58.64%
     - 56.98%
     - 57.23%
     - 56.87%
     - 56.57%
   * - Hold buffers (tree, global route, ECO)
     - none
     - 247 (172, 10, 65)
     - 331 (296, 13, 22)
     - 156 (143, 0, 13)
     - 146 (132, 6, 8)
     - 172 (139, 2, 31)
     - 163 (127, 0, 36)
   * - Mutants caught, all and control
     - 85%, 70%
     - 100%, 95%
     - 100%, 95%
     - 100%, 95%
     - 100%, 95%
     - 100%, 95%
     - 100%, 95%

Bench figures come from the bench's own runs, the SLVT share from
``scripts/vt_share.py``, the hold buffers from ``make hold_report`` and the
floorplan's cell area from ``make area_report``. The rest are the
sign-off's figures of each release run. The fast grade's column is its
release run r16, which reproduced the pre-release sign-off of r15. Its
goals and bench bars are its own: a 0.9 ns clock, power at most 61.0 mW and
19.5 mW outside the macros (1.2's energy per symbol and 5% for faster
cells), and 4.44 and 3.55 Gsymbol/s. Release 1.3's 1.0 GHz grade is the
layout of 1.2, to the same DEF, so its figures are those of the 1.2 column.
The square's column is its recorded sign-off (run r22, attempt 3), against
the 1.0 GHz grade's goals and its own outline goals. Revision B's column is
its recorded sign-off (run r24, attempt 3), against the 1.0 GHz grade's
goals. Figures that pass through the macros rest on their typical-only
abstract views and are estimates. Release 1.4's figures are given under
its own heading.

Cell area by class, from ``make area_report`` on the floorplan DEF and the
sign-off DEF of each release run (um2):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 floorplan, routed
     - 1.1 floorplan, routed
     - 1.2 floorplan, routed
     - Fast grade floorplan, routed
     - Square floorplan, routed
     - Revision B floorplan, routed
   * - Registers
     - 1,583.7, 1,587.5
     - 1,611.8, 1,613.7
     - 1,612.5, 1,615.0
     - 1,611.9, 1,618.2
     - 1,612.3, 1,634.5
     - 1,612.3, 1,629.4
   * - Clock gates
     - 18.9, 18.9
     - 32.8, 33.1
     - 32.8, 37.2
     - 32.8, 37.2
     - 32.8, 37.2
     - 32.8, 37.2
   * - Inverters (behind register QN)
     - 310.9 (133.4), 349.1 (141.7)
     - 289.4 (97.6), 341.5 (102.2)
     - 266.8 (91.8), 326.5 (93.2)
     - 266.1 (91.3), 337.7 (95.2)
     - 265.1 (89.9), 331.5 (97.4)
     - 265.1 (89.9), 336.8 (96.9)
   * - Buffers
     - 0.7, 53.5
     - 6.2, 52.6
     - 5.6, 57.1
     - 5.3, 60.0
     - 2.7, 55.2
     - 2.7, 53.8
   * - Logic
     - 2,638.0, 2,648.8
     - 2,854.1, 2,854.9
     - 2,684.0, 2,691.0
     - 2,682.3, 2,700.6
     - 2,669.7, 2,660.6
     - 2,669.7, 2,620.9
   * - Hold buffers
     - 0.0, 19.6
     - 0.1, 29.2
     - 0.1, 14.0
     - 0.1, 12.1
     - 0.0, 15.2
     - 0.0, 13.9
   * - Clock-tree buffers
     - 0.0, 46.9
     - 0.0, 52.0
     - 0.0, 55.1
     - 0.0, 55.8
     - 0.0, 59.4
     - 0.0, 57.6
   * - Scan-enable tree
     - 0.0, 21.7
     - 0.0, 23.1
     - 0.0, 23.4
     - 0.0, 24.2
     - 0.0, 23.5
     - 0.0, 23.7
   * - Standard cells
     - 4,552.2, 4,746.0
     - 4,794.4, 5,000.0
     - 4,601.8, 4,819.2
     - 4,598.4, 4,845.7
     - 4,582.6, 4,817.1
     - 4,582.6, 4,773.4

Known weaknesses
================

The weaknesses below stand at release 1.6.

- Revision B's recovery margin of 20 ps comes from release 1.4's and the
  square's layouts and was not tuned on revision B, whose worst ends read
  at least 9.7 ps better at sign-off than on the estimate. Its global route
  does no repair, so setup and hold rest on the ECO after routing, which
  found no setup end under its margin on attempt 3. The threshold recovery
  takes about five minutes on 8 threads.
- In revision B, lane 3's table macro is clocked 0.6 ps after the mean of
  its registers at SS (0.8 ps at FF), not ahead as the other macros are.
  Hold into it is +6.4 ps at FF, the worst macro input (``make REVISION=b
  gate_timing``, run r24).
- The bench can't tell a CLIP write that lands one edge later from one in
  which the clear beats a full-scale residual at the same edge, because the
  interface fixes the write's edge only up to the acknowledge. A mailbox
  with the clear winning passes all twelve runs in the sign-off, so a
  mutant of that priority would survive there. None was drawn.
  ``make clip_priority`` proves the priority on the mailbox alone, and
  ``make sim`` binds a check of it into the mailbox, which the sign-off's
  bench can't hold because it may not reach inside the design. The square's
  configuration runs it as an extra bench, which counts in coverage and
  mutants but not at a release.
- The patch is derived from the two netlists with every register state free,
  so it also matches the new RTL in states that no run reaches. That is what
  the sign-off's equivalence check compares, and it costs gates (step
  registers are patched for writes to 0x0005 in states where ``config_q`` and
  ``refused_q`` disagree with the address).
- The fast grade closes by threshold. Its base holds 24.37% SLVT cells
  against the cap of 25%, after the timing ECO gave 600 of the slackest
  SLVT cells their LVT twins (run r17). A patch joined at its registers'
  data pins missed setup by 76.6 ps and more. Release 1.4's patch closes
  only because it joins the cones on branches with slack (run r18).
- The patch stage's rules were set on this one change. The cut's 40 ps over
  the data pin, the 60 ps that a base net needs before the patch loads it,
  and the placement weights (a base net under 200 ps, a cut four times) come
  from the misses of attempts 10 to 13 (run r18), not from a model of a
  spare's wire. A later change may need them set again.
- The patch's mapping onto the spares is deterministic only since attempt 9.
  Before, the default ABC script mapped the same patch differently under
  machine load. For attempt 14's script, a clean checkout built beside a
  sign-off run gave both grades' patched DEFs byte for byte, but that is
  all the evidence (run r18).
- Mutant 100 of release 1.0 (105 in the draw of 1.1: the SEL write guard's
  ``register_done`` stuck at 0 in lane 2) still survives in the sign-off,
  whose own proof runs out of time. ``make proofs`` proves it equivalent with a
  miter of the RTL and the mutant that compares every output and register at
  every step and closes by induction on two invariants of the RTL
  (``tests/formal``). The same harness did not decide a held-open gate of the
  weighted products within its 180 s, so it keeps no proof of that kind. The
  sign-off's own prover settled every clock-gate mutant of its draw.
- The macros' clock gates are ICGx8DC behind a BUFx8 of their own, which
  costs about 0.07 mW of clock power against 1.1's ICGx3 beside the leaf
  buffer. The tree's 100 BUFx4 above the leaves (0.45 mW) stay. They drive
  the registers behind the RTL's ICGx1 gates, and delay the free registers
  to the gated ones, and no skew limit of the flow asks for them.
- The inverters behind the flops' QN outputs (2,065 at the floorplan) mostly
  serve logic that reads both polarities. The 143 that feed only register
  inputs and ports could go by storing complements in the RTL, which is
  frozen, for at most 6.3 um2.
- The power figures of both grades come from a run without cell delays, so
  glitches are left out, most of which would come from the X1 multiplies.
  Two trials of 1.1 that differed only in the synthesis's power weight and
  the layout's thread count came 0.19 mW apart outside the macros, as much
  as some single measures, so measures under that size are given as
  measured, not as proved.
- The utilization at the floorplan keeps 0.06 points (0.09 in the fast
  grade) to the top of its tolerance, so a change to the RTL that adds
  cells needs area found elsewhere.
- The bench reaches the phase at which the acknowledge bounds a SEL write
  only with the ring clock at 6.99 ns, faster than the interface's 125 MHz.
- With several corners loaded, the flow reads the port registers' clock at
  the reference register's early or late edge, about 9 ps more pessimistic
  than sign-off at FF, so some ``fir_`` ends carry hold buffers that sign-off
  does not need.
- The Liberty views rest on the kit's single RC extraction for every corner,
  and the deck ran on 36 of the die's 128 windows, leaving 17,074 markers in
  rules that stock blocks also break unjudged.
- The block is about 35% under the requirements' planned cell count at every
  accepted ``NUM_PRODUCTS``.
