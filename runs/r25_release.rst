================================
r25: the release run of 1.6
================================

We cloned commit fe5b10f into a fresh folder with an empty build folder,
built the four layouts two at a time (``make patch`` beside ``make
GRADE=fast patch``, then ``make OUTLINE=square eco`` beside ``make
REVISION=b eco``) and then ran ``make signoff SIGNOFF_FLAGS=--release`` for
each design, one at a time: release
1.4's 1.0 GHz grade first, since revision B's hand-off compares against its
views, then the fast grade, the square and revision B. The builds took
27 minutes and the four sign-offs 18, 24, 23 and 19 minutes (110 minutes
in all, on 15 cores, 8 threads a run).

DEFs
----

Every DEF came out to the bytes of the working runs: release 1.4's bases
and patched layouts and the square to run r23's, and revision B to run
r24's attempt 3.

.. code-block:: text

   5a9a84f5b29dd691  build/layout/final/lesath_nlec.def         1.0 GHz base (r23: 5a9a84f5)
   a5d6af362c820f95  build/layout/patched/lesath_nlec.def       1.0 GHz, release 1.4 (r23: a5d6af36)
   fe3dcf65741754be  build/fast/layout/final/lesath_nlec.def    fast base (r23: fe3dcf65)
   860ef14e0f84d1f8  build/fast/layout/patched/lesath_nlec.def  fast, release 1.4 (r23: 860ef14e)
   756dd258e99d5f0b  build/square/layout/final/lesath_nlec.def  square (r23: 756dd258)
   92ab3e432dc43ea7  build/revb/layout/final/lesath_nlec.def    revision B (r24: 92ab3e43)

Verdicts
--------

.. code-block:: text

   make REVISION=b signoff SIGNOFF_FLAGS=--release
   OUTLINE COMPARE PASS
   PIN COMPARE PASS: 190 pins of lesath_nlec (152.28 x 76.14 um) equal in build/handoff/lesath_nlec.lef
     and build/revb/lesath_nlec_rev_b/lesath_nlec.lef
   HANDOFF CHECKSUMS PASS
   FLOORPLAN CHECK PASS
   VT SHARE PASS: SLVT 7.74% of cells, cap 25%
   SCAN FLUSH PASS: 9 chains of 542 541 541 541 541 541 541 541 94 flops, 32 spare flops tied off
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS lesath_nlec_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   make OUTLINE=square signoff SIGNOFF_FLAGS=--release
   SIGNOFF PASS lesath_nlec_square: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   make GRADE=fast signoff SIGNOFF_FLAGS=--release
   SIGNOFF PASS lesath_nlec_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

   make signoff SIGNOFF_FLAGS=--release
   FAIL  goals        7 of 8 items passed, 0 s
           fail power_outside_macros_mw: 16.862 (at most 16.5) [open: ...]
   SIGNOFF FAIL lesath_nlec (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt,
     levels, faults
   make signoff: the sign-off of lesath_nlec failed (exit 1); its reports ran after it

**Revision B of the 1.0 GHz grade gave SIGNOFF PASS with the release bars**
from a clean checkout: +22.5 ps of setup at SS, +6.5 ps of hold at FF and
15.863 mW outside the macros, the figures of run r24. Its checksum check
read both 1.0 GHz hand-offs of this clean build as the committed table
(``doc/handoff_checksums.rst``) gives them, so the table holds for views
built anew, and its fault run failed on the swapped SS model and GDS. The
square and the fast grade passed as in r23, and release 1.4's 1.0 GHz grade
failed on its power goal alone, as in r23.

Reports after a failing sign-off
--------------------------------

``make signoff`` now runs its reports after the sign-off whatever the
verdict. For release 1.4's 1.0 GHz grade, which failed, all of them ran and
passed before the target returned the failure:

.. code-block:: text

   == eco: 164 hold buffers, 21 new                    (hold_report)
   == patch: 164 hold buffers, 0 new
   lanes: Volterra sections   3.860  6.149  0.000  10.009   (power_report, mW)
   clock tree buffers         0.000  0.000  2.144   2.144
   standard cells   29607   4601.8   32711   4881.6   +3104   +279.7   (area_report)
   utilization, cells and macros    54.44%   57.00%   +2.56%
   func setup at SS: 1040 endpoints read, 0 under 0, worst +25.0, total +0.0   (closure_map)

Not done
--------

The bases' own sign-offs (``STEP=base``) were not run, as in r23. CI
(``.ci/run`` with an empty HOME) was timed on a clean clone of the commit
after this record's first version, whose changes since fe5b10f are
documents only: it passed in 14.3 minutes on an idle machine, with revision
B beside the fast grade and the square.
