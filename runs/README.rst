====
Runs
====

Every run that decided something, in order. Setup slack is at SS (0.63 V,
100 C) and hold at FF, with 5% OCV and the specification's uncertainty. Trial
figures come from the flow's own reports; figures marked "sign-off" come from
the sign-off tool on the routed block. Cells count standard cells without
fill and taps, macros aside.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01 trial synthesis, 8 products
     - synthesis
     - +7 (estimate)
     - 0
     - 
     - 
     - 
     - 25,174
     - 3,501 cells
   * - r02 trial placement, 8 products
     - detailed placement
     - +4.2
     - 0
     - 
     - 0 (trial global route)
     - 
     - 25,054
     - 137.7 x 68.9 core
   * - r03 placement, 10 products
     - detailed placement
     - -1.9
     - -1.9
     - 
     - 
     - 
     - 30,574
     - 147.96 x 73.98 core
   * - r04 first route, 8 products
     - GDS
     - +35.5 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 314 router markers, then 0
     - 27,600
     - 
   * - r05 first full sign-off, 10 products
     - GDS, sign-off
     - +32.5 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0
     - 33,454 placed
     - 11,595 die
   * - r06 second full sign-off
     - SIGNOFF PASS
     - +32.5 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0
     - 33,454 placed
     - 11,595 die
   * - r07 make signoff, clean checkout, ECO
     - SIGNOFF PASS
     - +32.5 (sign-off)
     - 0
     - +12.3 (sign-off)
     - 0
     - 0
     - 33,971 placed
     - 11,595 die
   * - r08 hold repair at its cause
     - SIGNOFF PASS after recording
     - +35.2 (sign-off)
     - 0
     - +4.4 (sign-off)
     - 0
     - 0
     - 32,505 placed
     - 11,595 die
   * - r09 release 1.0, clean checkout
     - SIGNOFF PASS, release run passed
     - +35.2 (sign-off)
     - 0
     - +4.4 (sign-off)
     - 0
     - 0
     - 32,505 placed
     - 11,595 die
   * - r10 A: macro clock gates, gates on valid and SEL
     - GDS, power check only
     - +28.5 (flow)
     - 0
     -
     - 0
     - 0
     -
     -
   * - r10 B: product slots
     - GDS, power check only
     -
     -
     -
     - 0
     - 0
     -
     -
   * - r10 C: sample slots, stitch by clock gate
     - GDS, power check only
     -
     -
     -
     - 0
     - 0
     -
     -
   * - r10 syn1: C with power-weighted synthesis
     - GDS, power check only
     - +34.2 (flow)
     - 0
     -
     - 0
     - 0
     - 32,471 synthesized
     -
   * - r10 syn2: D with -power 3, 4 threads
     - GDS, power check only
     -
     -
     -
     - 0
     - 0
     -
     -
   * - r10 D: make signoff, small tree buffers
     - SIGNOFF FAIL on the power goal and the record
     - +40.9 (sign-off)
     - 0
     - +3.5 (sign-off)
     - 0
     - 0
     - 32,466 synthesized
     - 11,595 die
   * - r10 E: release candidate 07bcb8f, clean checkout
     - SIGNOFF OPEN, power goal open; release run failed on it
     - +39.7 (sign-off)
     - 0
     - +3.7 (sign-off)
     - 0
     - 0
     - 34,802 placed
     - 11,595 die
   * - r10 t5: gates on pin and read registers
     - GDS, slack, clocks and power checks
     - +37.5 (sign-off)
     - 0
     - +3.4 (sign-off)
     - 0
     - 0
     -
     -
   * - r11 release 1.1 (35d9af7), clean checkout
     - SIGNOFF OPEN, power goal open
     - +34.4 (sign-off)
     - 0
     - +3.4 (sign-off)
     - 0
     - 0
     - 34,337 placed
     - 11,595 die
   * - r12 lp1: synthesis at the highest effort, no power weight, SLVT at a tenth
     - GDS and ECO, slack and power checks
     - +30.3 (sign-off)
     - 0
     - +3.7 (sign-off)
     - 0
     - 0
     - 4,601.8 at the floorplan
     - 54.44% at the floorplan
   * - r13 macro clocks ahead of their registers, variant F2
     - GDS and ECO, slack, clocks and power checks
     - +33.1 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 34,337 placed
     - 11,595 die

   * - r14 release 1.2 (7b639e7), clean checkout
     - SIGNOFF OPEN, power goal open
     - +37.8 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 32,162 placed
     - 11,595 die
   * - r15 r14's layout timed at 0.9 ns (closure map)
     - sign-off slack check on r14's views
     - -59.2 (sign-off)
     - -8,113 (sign-off)
     - +5.0 (sign-off)
     - 0
     - 0
     - 32,162 placed
     - 11,595 die
   * - r15 fast grade, synthesis at 900 ps
     - clock tree
     - +25.8 (flow)
     - 0
     -
     -
     -
     - 30,613 synthesized
     - 55.19% at the floorplan
   * - r15 fast grade, synthesis at 900 ps, SLVT unpriced
     - placement, floorplan check
     -
     -
     -
     -
     -
     - 30,064 synthesized
     - 54.73% at the floorplan
   * - r15 fast grade, synthesis at 1000 ps, closed in layout
     - GDS and ECO, whole sign-off, SIGNOFF PASS
     - +30.3 (sign-off)
     - 0
     - +4.5 (sign-off)
     - 0
     - 0
     - 32,420 placed
     - 54.41% at the floorplan
   * - r16 release 1.3 (f224554), clean checkout, 1.0 GHz grade
     - SIGNOFF OPEN, power goal open
     - +37.8 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 32,162 placed
     - 11,595 die
   * - r16 release 1.3 (f224554), clean checkout, fast grade
     - SIGNOFF PASS, release check PASS
     - +30.3 (sign-off)
     - 0
     - +4.5 (sign-off)
     - 0
     - 0
     - 32,420 placed
     - 11,595 die
   * - r17 ECO base of 1.4, 1.0 GHz grade, working folder
     - whole sign-off, SIGNOFF FAIL: power goal and record
     - +27.6 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 32,711 placed
     - 54.44% at the floorplan, 55.10% with spares
   * - r17 ECO base of 1.4, fast grade, working folder
     - GDS and ECO; first own checks stopped on SLVT 26.17%, see r17
     - not timed by the sign-off
     - n/a
     - n/a
     - 0
     - 0
     - 33,284 in the DEF
     - 54.41% at the floorplan
   * - r18 patch of 1.4, 1.0 GHz grade, attempt 1
     - patch routed
     - -54.8 (flow)
     - -176.5
     - +8.1 (flow)
     - 0
     - 0
     - no cell added
     - 11,595 die
   * - r18 patch of 1.4, 1.0 GHz grade, attempt 3
     - patch routed; one spare input undriven
     - -11.0 (flow)
     - -35.6
     - +7.3 (flow)
     - 0
     - 0
     - no cell added
     - 11,595 die
   * - r18 patch of 1.4, 1.0 GHz grade, attempt 9, working folder and clean checkout
     - whole sign-off, SIGNOFF OPEN, power goal open; hand-off views and pin table
     - +12.6 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 222 spares used, no cell added
     - 11,595 die
   * - r18 patch of 1.4, fast grade, three attempts
     - patch routed
     - -104.7 to -132.1 (flow)
     - -630.9 to -1021.7
     - +6.3 to +6.6 (flow)
     - 0
     - 0
     - no cell added
     - 11,595 die
   * - r18 patch of 1.4, fast grade, attempts 10 to 13 (cuts on branches with slack)
     - patch routed
     - -205.9 to -6.9 (flow)
     - -1080 to -6.9
     - +5.1 to +6.8 (flow)
     - 0
     - 0
     - no cell added
     - 11,595 die
   * - r18 patch of 1.4, fast grade, attempt 14, working folder and clean checkout
     - whole sign-off, SIGNOFF PASS, recorded; hand-off views and pin table
     - +32.5 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0
     - 208 spares used, no cell added
     - 11,595 die
   * - r18 patch of 1.4, 1.0 GHz grade, attempt 14, working folder and clean checkout
     - whole sign-off, SIGNOFF OPEN, power goal open, recorded; hand-off views and pin table
     - +27.7 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 208 spares used, no cell added
     - 11,595 die
   * - r19 release run of 1.4, both grades, clean clone
     - ``make signoff`` and ``signoff run --release``: fast grade SIGNOFF PASS; 1.0 GHz grade FAIL on the power goal alone
     - +32.5 fast, +27.7 1.0 GHz (sign-off)
     - 0
     - +7.5 fast, +7.1 1.0 GHz (sign-off)
     - 0
     - 0
     - 208 spares used in each, no cell added
     - 11,595 die
   * - r20 the frozen check's count of added cells, both grades
     - ``signoff run --only frozen``: PASS in both; the 4 cells counted as added are spare ties that the patch connected
     - 
     - 
     - 
     - 
     - 
     - no cell added
     - 
   * - r21 square derivative, two floorplans placed
     - placement and trial global route: tables beside the centre line kept over tables on the quadrants' centre lines
     - -36.2 (-37.0 for the other)
     - -101.4 (-261.0)
     - 
     - 0 (trial global route, both)
     - 
     - 32,270 with spares
     - 106.92 x 106.92 die
   * - r22 square derivative, closure
     - sign-off of attempt 3, power recovery after the tree: SIGNOFF PASS, recorded
     - +37.7 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0
     - 32,660 placed
     - 11,432 die
   * - r23 release run of 1.5, square and both 2:1 grades, clean clone
     - ``make signoff SIGNOFF_FLAGS=--release``: square SIGNOFF PASS; fast grade SIGNOFF PASS; 1.0 GHz grade FAIL on the power goal alone
     - +37.7 square, +32.5 fast, +27.7 1.0 GHz (sign-off)
     - 0
     - +7.5 square, +7.5 fast, +7.1 1.0 GHz (sign-off)
     - 0
     - 0
     - DEFs equal r19's and r22's
     - 11,432 and 11,595 die
   * - r24 revision B of the 1.0 GHz grade, closure
     - sign-off of attempt 3, power recovery after the tree: SIGNOFF PASS, recorded
     - +22.5 (sign-off)
     - 0
     - +6.5 (sign-off)
     - 0
     - 0
     - 33,014 placed
     - 11,595 die
   * - r25 release run of 1.6, revision B, release 1.4's layouts and the square, clean clone
     - ``make signoff SIGNOFF_FLAGS=--release``: revision B, the square and the fast grade SIGNOFF PASS; release 1.4's 1.0 GHz grade FAIL on the power goal alone
     - +22.5 B, +37.7 square, +32.5 fast, +27.7 1.0 GHz (sign-off)
     - 0
     - +6.5 B, +7.5 square, +7.5 fast, +7.1 1.0 GHz (sign-off)
     - 0
     - 0
     - DEFs equal r23's and r24's
     - 11,595 and 11,432 die
   * - r26 512-symbol derivative, closure
     - sign-off of attempt 4: SIGNOFF PASS, recorded
     - +18.9 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0 (41 and 45 edges in attempts 1 and 2)
     - 0
     - 33,119 placed
     - 11,760 die
   * - r27 release run of 1.7, the derivative and every released layout, clean clone
     - ``make signoff SIGNOFF_FLAGS=--release``: the derivative, revision B, the square and the fast grade SIGNOFF PASS; release 1.4's 1.0 GHz grade FAIL on the power goal alone
     - +18.9 d512, +22.5 B, +37.7 square, +32.5 fast, +27.7 1.0 GHz (sign-off)
     - 0
     - +7.1 d512, +6.5 B, +7.5 square, +7.5 fast, +7.1 1.0 GHz (sign-off)
     - 0
     - 0
     - DEFs equal r25's and r26's
     - 11,760, 11,595 and 11,432 die

The records below give the paths and report lines behind each row.

- ``r01_trial_synthesis.rst``: cell counts for 6 to 10 products, and the choice of 10.
- ``r03_placement.rst``: placed timing at 10 products against the 5% bound, with the worst path.
- ``r04_first_route.rst``: router markers at a macro's pins and the scan-enable slew, both mended in the scripts.
- ``r05_first_signoff.rst``: the first whole sign-off and what it failed.
- ``r06_signoff_pass.rst``: the second whole sign-off, which passed, and the two mutants that still survive.
- ``r07_clean_signoff.rst``: ``make signoff`` from a clean checkout with the ECO stage and the own checks.
- ``r08_hold_repair.rst``: hold buffers by stage and endpoint class, their three causes and fixes, and the two mutants of the SEL write guard.
- ``r09_release.rst``: the release run from a clean checkout, with the worst setup and hold endpoints.
- ``r10_power.rst``: the power of r09 by unit, each measure of release 1.1 with its expected and measured saving, the timing of the clock gates, and the hold buffers before and after.
- ``r11_release.rst``: the release run of 1.1 from a clean checkout, with the worst setup and hold endpoints.
- ``r12_area.rst``: the cell area of releases 1.0 and 1.1 by class and unit, the inverters behind the flops, the synthesis trials and the power trials that missed.
- ``r13_macro_clocks.rst``: the macros' clock gates moved up the tree, each variant's sign-off figures, and why the tree's BUFx4 stay.
- ``r14_release.rst``: the release run of 1.2 from a clean checkout, with the worst setup and hold endpoints.
- ``r15_fast_closure.rst``: the closure map of 1.2's layout at 0.9 ns by path class, the synthesis trials at 900 and 1000 ps, and the fast grade closed by the layout's repair.
- ``r16_release.rst``: the release run of 1.3 from a clean checkout for both grades, with both grades' figures and the fast grade's five worst setup and hold paths.
- ``r17_eco_base.rst``: the ECO base with spare cells in both grades, the flow's extraction against the sign-off's, which set the ECO's hold margin, and the base's sign-off.
- ``r18_patch.rst``: the metal-only patch of both grades, its derivation, the attempts at the data pins and on branches with slack, and the sign-off of attempts 9 and 14.
- ``r19_release.rst``: the release run of 1.4 from a clean clone for both grades, with each check's summary.
- ``r20_frozen_count.rst``: the four spare tie cells that ``frozen`` counts as added in both grades, and why no cell of the base changed.
- ``r21_square_floorplans.rst``: the square derivative's outline, and its two floorplans compared at placement.
- ``r22_square_closure.rst``: the square derivative's three attempts, its power recovery and its sign-off.
- ``r23_release.rst``: the release run of 1.5 from a clean clone, the square derivative and both 2:1 grades, with each design's summary.
- ``r24_revb_closure.rst``: revision B of the 1.0 GHz grade: the power recovery's margin, three attempts, the power by unit before and after, and the recorded sign-off.
- ``r25_release.rst``: the release run of 1.6 from a clean clone: revision B, release 1.4's layouts of both grades and the square, with each design's summary and reports.
- ``r26_d512_closure.rst``: the 512-symbol derivative: the default's netlists against release 1.6's, the bench at both depths, the floorplan at placement, four attempts, the macros' clocks, power by unit against revision B and the recorded sign-off.
- ``r27_release.rst``: the release run of 1.7 from a clean clone: the 512-symbol derivative and every released layout, with each design's verdict.

Pictures: ``r03_placed.png`` (placed block), ``r05_routed.png``, ``r09_routed.png``, ``r11_routed.png``, ``r14_routed.png`` (routed block of r05 and of releases 1.0, 1.1 and 1.2), ``r16_fast_routed.png`` (the fast grade of release 1.3), ``r18_patched_routed.png`` (the patched 1.0 GHz grade of 1.4, attempt 14), ``r18_fast_patched_routed.png`` (the patched fast grade of 1.4, attempt 14), and ``r18_patched_spares.png`` and ``r18_fast_patched_spares.png`` (the same two layouts with their spares marked by use, from ``make spare_picture``), ``r21_quarter_congestion.png`` and ``r21_centre_congestion.png`` (the square's two floorplans at placement), ``r22_square_routed.png`` (the routed square derivative, attempt 3), ``r24_revb_routed.png`` (revision B of the 1.0 GHz grade, attempt 3) and ``r26_d512_routed.png`` (the 512-symbol derivative, attempt 4).
