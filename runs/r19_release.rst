=====================
r19: release run, 1.4
=====================

The release run used a clean clone with an empty HOME. Its build folder
started empty at commit bf529cb, where ``make STEP=base eco`` and ``make
patch`` built each grade's base and patched layout (run r18, attempt 14);
the clone was then brought to commit e37bfbb, whose later changes are
records, documents and the own checks' fault runs, none of them an input of
a layout stage, so ``make signoff`` found its layout stages up to date. For
each grade ``make signoff`` wrote and checked the hand-off views from the
patched layout, ran the floorplan check, the own checks and the whole
sign-off, and then the hold, clock gate, power, area and closure reports.
``signoff run ... --release`` then ran on the same build, with an output
folder of its own. The 1.0 GHz grade went first, because the fast grade's
hand-off compares its LEF with the 1.0 GHz grade's.

Both grades' base and patched DEFs equal those of the working folder
(bases 5a9a84f5... and fe3dcf65..., patched a5d6af36... and 860ef14e...),
and each grade's sign-off reproduced the figures recorded in r18.

1.0 GHz grade
=============

``make signoff`` took 18 minutes and the release check 14.

.. code-block:: text

   make signoff:
   PASS pin table: 25 rows for 188 pins agree with the hand-off
     ok   utilization with scan flops at the floorplan 54.44% (target 54.0 +/- 0.5; 55.10% with the spares)
   FLOORPLAN CHECK PASS
   VT SHARE PASS: SLVT 11.30% of cells, cap 25%
   SCAN FLUSH PASS: 9 chains of 541 541 540 541 544 541 541 540 94 flops, 28 spare flops tied off
   XCHECK PASS: RTL and final netlist, resets core ring both
   Own checks of the layout on bad inputs: all failed as they must
   BASE ORIGIN PASS: 6 files equal release 1.3 (commit f224554)
   PASS  frozen       5 of 5 items passed, 206 s
   OPEN  goals        7 of 8 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN lesath_nlec (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/lesath_nlec.toml --release:
   PASS  frozen       5 of 5 items passed, 216 s
   FAIL  goals        7 of 8 items passed, 0 s
           fail power_outside_macros_mw: 16.862 (at most 16.5) [open: ...]
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL lesath_nlec (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

Its one open item is the goal on the power outside the macros, listed in
``signoff/pending``; the release bars turn it into a failure. The 1.0 GHz
grade of release 1.4 is therefore not signed off, as in 1.2 and 1.3.
``frozen`` was judged, not set aside.

Fast grade
==========

``make signoff GRADE=fast`` took 18 minutes and the release check
13.

.. code-block:: text

   make signoff GRADE=fast:
   PASS pin table: 25 rows for 188 pins agree with the hand-off
   PIN COMPARE PASS: 190 pins of lesath_nlec (152.28 x 76.14 um) equal in build/handoff/lesath_nlec.lef
     and build/fast/handoff/lesath_nlec.lef
     ok   utilization with scan flops at the floorplan 54.41% (target 54.0 +/- 0.5; 55.06% with the spares)
   FLOORPLAN CHECK PASS
   VT SHARE PASS: SLVT 24.37% of cells, cap 25%
   SCAN FLUSH PASS: 9 chains of 541 541 540 541 543 542 541 540 94 flops, 28 spare flops tied off
   XCHECK PASS: RTL and final netlist, resets core ring both
   Own checks of the layout on bad inputs: all failed as they must
   BASE ORIGIN PASS: 6 files equal release 1.3 (commit f224554)
   SIGNOFF PASS lesath_nlec_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/lesath_nlec_fast.toml --release:
   PASS  frozen       5 of 5 items passed, 224 s
   PASS  electrical   13 of 13 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 262 s
   PASS  slack        36 of 36 items passed, 265 s
   PASS  rtl          7 of 7 items passed, 728 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS lesath_nlec_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The fast grade of release 1.4 is signed off: the release bars found nothing
open, ``frozen`` was judged, and the figures equal those recorded in r18.

The routed utilization with the spares and tap cells is 57.55% in the
1.0 GHz grade and 58.01% in the fast grade, by ``make area_report``.
