=====================
r23: release run, 1.5
=====================

The release run used a clean clone with an empty build folder and a HOME
of its own. At commit 6d5e318 it built every layout from the start:
``make STEP=base eco`` and ``make patch`` for each 2:1 grade, and
``make OUTLINE=square eco`` for the square derivative. The clone was then
brought to commit f663898, whose later changes are the square's recorded
sign-off figures, documents, the tools notes and the ``SIGNOFF_FLAGS``
variable of ``make signoff``, none of them an input of a layout stage, so
no layout stage ran again. Each design then ran ``make signoff
SIGNOFF_FLAGS=--release``, one at a time: the hand-off views and their
check, the floorplan check, the own checks, the whole sign-off with the
release bars, and the reports after it. The 1.0 GHz grade went first,
because the fast grade's hand-off compares its LEF with the 1.0 GHz
grade's.

Every DEF equals that of the working folder: both grades' bases
(5a9a84f5... and fe3dcf65...) and patched layouts (a5d6af36... and
860ef14e...) are those of run r19, and the square's (756dd258...) is that
of run r22. The square's hand-off views came out byte for byte as in the
working folder.

Square derivative
=================

.. code-block:: text

   PASS pin table: 25 rows for 188 pins agree with the hand-off
     ok   utilization with scan flops at the floorplan 54.13% (target 54.0 +/- 0.5; 54.78% with the spares)
   FLOORPLAN CHECK PASS
   VT SHARE PASS: SLVT 12.03% of cells, cap 25%
   SCAN FLUSH PASS: 9 chains of 542 541 541 541 541 541 541 541 94 flops, 32 spare flops tied off
   XCHECK PASS: RTL and final netlist, resets core ring both
   Square floorplan check on the 2:1 floorplan: failed as it must
   CLIP priority on a bad input: bench run and proof failed as they must
   PASS  slack        36 of 36 items passed, 260 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS lesath_nlec_square: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the release bars the square derivative gave SIGNOFF PASS, with its
figures within the recorded ones of r22: +37.7 ps of setup at SS, +7.5 ps
of hold at FF, 52.01 mW on the workload and 16.37 mW outside the macros,
2.43% of IR drop and a die of 106.92 x 106.92 um. **The square derivative
of release 1.5 is signed off.** Its hold report gave 172 hold buffers (139
after the tree, 2 at global route, 31 in the ECO) and its closure map no
endpoint under zero (setup +35.9 ps at SS in the X1 multiplies, hold
+7.3 ps at FF on a scan link).

2:1 grades
==========

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release:
   PASS  frozen       5 of 5 items passed, 146 s
   FAIL  goals        7 of 8 items passed, 0 s
           fail power_outside_macros_mw: 16.862 (at most 16.5) [open: ...]
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL lesath_nlec (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

   make GRADE=fast signoff SIGNOFF_FLAGS=--release:
   PIN COMPARE PASS: 190 pins of lesath_nlec (152.28 x 76.14 um) equal in build/handoff/lesath_nlec.lef
     and build/fast/handoff/lesath_nlec.lef
   PASS  frozen       5 of 5 items passed, 235 s
   SIGNOFF PASS lesath_nlec_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both verdicts are r19's. The 1.0 GHz grade fails the release bars on the
goal on the power outside the macros alone (16.86 mW, listed in
``signoff/pending``), and the fast grade passes. Their figures equal r19's:
+27.7 and +32.5 ps of setup at SS, +7.1 and +7.5 ps of hold at FF, 16.86
and 19.37 mW outside the macros, and ``frozen`` counts 4 cells added (the
spare ties of run r20) with 363 and 366 nets rerouted. In both, the pin
table, the floorplan check, the SLVT share, the scan flush, the X-check,
the base origin and every fault run passed as in r19. Because its release
check failed, the 1.0 GHz grade's ``make signoff`` stopped before its
reports.

Continuous integration
======================

``.ci/run`` passed on commit d57c9ed in a clean clone with an empty HOME
in 22 minutes 45 seconds, beside this run's layout builds and a sign-off.
On an idle machine the same steps took 25 minutes 37 seconds (commit
220e221), the fast grade's and the square's steps one after the other. With
those two side by side it took 22 minutes 9 seconds (commit 6439657), in
which the square's steps were the longer: synthesis 2 minutes, placement
1.5, equivalence 0.5, the equivalence fault on the 2:1 base's netlist 2.5
and the early sign-off 3. The fault then moved to the square's own checks
in ``make signoff``, which this release run had run before that change, so
the fault was seen in these CI runs and in run r22, not in r23's own checks.
With that change CI passed in 18 minutes 44 seconds on an idle machine
(commit 5f52928).

Not done
========

The release run ran one whole sign-off a design, with the release bars,
where r19 ran ``make signoff`` and a release check apart. The 1.0 GHz
grade's hold, clock gate, power, area and closure reports were not rerun.
