================================
r27: the release run of 1.7
================================

We cloned commit 319a8e2 into a fresh folder with an empty build folder,
built the five layouts (``make patch``, ``make GRADE=fast patch`` and
``make DELAY=512 eco`` side by side, then ``make OUTLINE=square eco`` beside
``make REVISION=b eco``) and then ran ``make signoff SIGNOFF_FLAGS=--release``
for each design, one at a time: release 1.4's 1.0 GHz grade first, since
revision B's hand-off compares against its views, then the fast grade, the
square, revision B and the 512-symbol derivative. The builds took 27
minutes and the five sign-offs 14, 16, 17, 18 and 16 minutes (109 minutes in
all, on 15 cores, 8 threads a run).

DEFs
----

Every released layout came out to the bytes of run r25's DEF, and the
derivative to run r26's:

.. code-block:: text

   5a9a84f5b29dd691  build/layout/final/lesath_nlec.def         1.0 GHz base (r25: 5a9a84f5)
   a5d6af362c820f95  build/layout/patched/lesath_nlec.def       1.0 GHz, release 1.4 (r25: a5d6af36)
   fe3dcf65741754be  build/fast/layout/final/lesath_nlec.def    fast base (r25: fe3dcf65)
   860ef14e0f84d1f8  build/fast/layout/patched/lesath_nlec.def  fast, release 1.4 (r25: 860ef14e)
   756dd258e99d5f0b  build/square/layout/final/lesath_nlec.def  square (r25: 756dd258)
   92ab3e432dc43ea7  build/revb/layout/final/lesath_nlec.def    revision B (r25: 92ab3e43)
   71badaef4e589f79  build/d512/layout/final/lesath_nlec.def    lesath_nlec_d512 (r26: 71badaef)

The released layouts' netlists are therefore release 1.6's, as run r26
found them byte for byte before any layout.

Verdicts
--------

.. code-block:: text

   make DELAY=512 signoff SIGNOFF_FLAGS=--release
   FLOORPLAN CHECK PASS
   VT SHARE PASS: SLVT 6.13% of cells, cap 25%
   SCAN FLUSH PASS: 9 chains of 542 542 541 542 542 541 542 541 94 flops, 32 spare flops tied off
   depth mutants: all 2 caught at both depths, and their runs pass unpatched
   release_equivalence_fault: exit 2
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS lesath_nlec_d512: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   make REVISION=b signoff SIGNOFF_FLAGS=--release
   PIN COMPARE PASS: 190 pins of lesath_nlec (152.28 x 76.14 um) equal in build/handoff/lesath_nlec.lef
     and build/revb/lesath_nlec_rev_b/lesath_nlec.lef
   OUTLINE COMPARE PASS
   HANDOFF CHECKSUMS PASS
   SIGNOFF PASS lesath_nlec_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   make OUTLINE=square signoff SIGNOFF_FLAGS=--release
   SIGNOFF PASS lesath_nlec_square: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   make GRADE=fast signoff SIGNOFF_FLAGS=--release
   PIN COMPARE PASS: 190 pins of lesath_nlec (152.28 x 76.14 um) equal in build/handoff/lesath_nlec.lef
     and build/fast/handoff/lesath_nlec.lef
   SIGNOFF PASS lesath_nlec_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

   make signoff SIGNOFF_FLAGS=--release
   FAIL  goals        7 of 8 items passed, 0 s
           fail power_outside_macros_mw: 16.862 (at most 16.5) [open: ...]
   SIGNOFF FAIL lesath_nlec (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt,
     levels, faults
   make signoff: the sign-off of lesath_nlec failed (exit 1); its reports ran after it

**The 512-symbol derivative gave SIGNOFF PASS with the release bars** from
a clean checkout, with the figures that run r26 recorded: +18.9 ps of setup
at SS, +7.1 ps of hold at FF, 54.05 mW on the workload and 15.91 mW outside
the macros. Its record check compared 25 figures with ``runs/signoff.csv``
and passed. Its own checks before the sign-off passed, and each of their
faults failed as it must. Its reports after it gave what r26 lists: 157
hold buffers (25 in the ECO), no endpoint under zero in the closure map
(worst X1 multiply +18.8 ps at SS, hold +7.3 ps at FF).

The released designs kept run r25's verdicts. Revision B, the square and
the fast grade passed, each record check within its recorded figures, and
release 1.4's 1.0 GHz grade failed on its power goal alone, whose row stays
in ``signoff/pending``. The released levels' benches ran release 1.6's
stimulus with the INFO[8] check added, and every one of their record
checks passed against ``runs/signoff.csv``.

CI
--

``.ci/run`` on a clean clone of commit 166bdcb, which had all of the
release's code but the area report's delay-line label and the
equivalence fault's derivative message, passed in 20.6 minutes with an
empty HOME. It ran beside a whole sign-off of the derivative and a layout
run, so it was not timed on an idle machine.

Not checked here: CI on the release commit itself (its code differs from
166bdcb only in ``scripts/area_by_unit.py`` and ``tools/checks.mk``, which CI
does not run), and glitch power, which no figure holds.
