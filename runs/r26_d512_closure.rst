====================================================
r26: the 512-symbol derivative, from RTL to sign-off
====================================================

We added ``DELAY_SYMBOLS`` to ``rtl/``, showed that the default is release
1.6's design, and laid out ``lesath_nlec_d512`` (``make DELAY=512``) in four
attempts and one floorplan study at placement. Attempt 4 is the derivative's
layout. All runs used 8 threads a stage on 15 cores, beside other runs.

The default against release 1.6
-------------------------------

Release 1.6's netlists were taken from the build of its release run (r25).
We synthesized the new ``rtl/`` at its default and release 1.3's base RTL,
which reads ``rtl/nlec_delay_line.sv`` too, in folders of their own and
compared the netlists byte for byte:

.. code-block:: text

   netlist                                       release 1.6        new
   rtl/ (1.0 GHz and fast patches, square, B)    17d6c2d41ba7dbe4   17d6c2d41ba7dbe4
   base/ (both grades' bases)                    303eb96e33c55074   303eb96e33c55074

The netlists are equal, so every instance and net name is too, and
``u_delay/u_ram`` keeps its name in every released layout. The first
version of the RTL declared the widths' local parameters after the ports
that use them, which synthesis warned of; moving them into the parameter
ports left both netlists as they were.

``make release_equivalence`` rebuilds release 1.6's RTL from ``rtl/`` with a
reverse patch, checks all 13 files against their hashes and proves
``rtl/``'s netlist equal to it at every port, with the registers free
(EQUIVALENT in about 30 s). Its fault run, with BULK_DELAY reset to 17,
ends without a proof after its 120 s budget and names
``u_mailbox.bulk_delay`` as the point that differs. The proof compares
ports, not registers one for one, because the reference names its
registers by cell number; the netlist comparison above covers the rest.

At 512 the netlist has 29,533 cells and 4,427 registers against 29,531 and
4,423: one more bit in each of the write, fetch and jump positions and in
BULK_DELAY. Its cell area is 0.1 um2 larger, and the delay macro 46.8 um2.

Bench and mutants
-----------------

.. code-block:: text

   level                 bench     lines   branches   mutants (all, control)
   lesath_nlec_d512      12 of 12  100%    99.5%      30 of 30, 19 of 20
   lesath_nlec_b         12 of 12  100%    99.5%      30 of 30, 19 of 20
   lesath_nlec           12 of 12  100%    99.5%      (as recorded)

At 256 the bench's every pin on every edge of all 12 runs traced equal to
release 1.6's bench. ``make depth_mutants`` caught INFO[8] inverted and the
write position's top bit stuck at 0 at both depths, and the unpatched runs
passed. The one survivor at both depths is the known guard of lane 2's SEL
write (mutant 106 of this draw), and the one branch not reached is the
implicit ``else`` of ``if (shift)`` behind the window's clock gate in the
delay line, which opens only with a shift or the reset. A reload to 496 at
full rate takes 10 cycles. All 12 runs took 39.1 s at 512 on a loaded
machine, close to the bench's 40 s.

Floorplan at placement
----------------------

Revision B's floorplan in the larger core placed with better setup than
revision B's own, and the west edge, now 18.5 um above and below the taller
delay macro, kept its reaches (``make DELAY=512 placement_figures``):

.. code-block:: text

                                       revision B   d512, B's places   east tables +5.4   +8.1
   worst setup at SS (ps)                 -51.9         -31.0              -22.5           -29.9
   total negative slack (ps)             -480.5        -286.0             -165.5          -143.1
   failing endpoints                         24            18                 19              14
   u_delay to the lanes, worst (ps)        40.3          43.9               49.4            74.1
   fir_rx_* to pin registers (ps)         349.1         444.0              310.0           313.3
   rx_sample to the lanes, worst (ps)     686.9         697.1              669.1           700.7
   trial route M6 demand                 64,106        76,975             68,110          68,249
   tightest area                           92%           (*)                95%             100%
   overflow                                  0             0                  0               0

(*) not printed at placement; 109% at global route after the tree.

Revision B's places overflowed M6 at global route in attempts 1 and 2 (41
and 45 edges, over T2 and T3). The overflowing nets were lane 2's: its
products' registers stood at x 85 to 147 um around T2 (116 to 124 um),
their loads east of it, and ``ffe_res[50]``'s output buffer at 93 um. In
revision B the same products sit at 64 to 106 um, west of T2. Moving the
east tables 5.4 um east, one strap pitch, put lane 2's products at 69 to
116 um, west of T2 at 121.7 um, its table unit at 133 to 140 um at the
pins, and took M6's demand down to 68,110. We kept 5.4 um for its better
worst slack and its tightest area of 95%.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - revision B's places; macro gates three levels above the nearest leaf; recovery to 10 ps
     - every macro's gates tapped the root; global route overflowed M6 on 41 edges, stopped
   * - 2
     - gates on the nearest net two levels above any leaf
     - overflow on 45 edges, so the taps were not the cause; traced to lane 2's placement
   * - 3
     - east tables 5.4 um east, taps as in 2
     - routed; +19.9 ps setup, +7.2 ps hold, 15.90 mW outside the macros; but the delay line and lanes 0 and 3 took a tap at 135 ps, so their pins saw the clock 7.4, 6.1 and 13.6 ps after their registers at SS
   * - 4
     - taps bounded: the nearest net no later than revision B's tap
     - +18.9 ps setup, +7.1 ps hold, 15.91 mW; every macro ahead of its registers

Attempt 4's macro clocks (``make DELAY=512 gate_timing``), in ps:

.. code-block:: text

   macro            SS: gate   pins          registers  lead         FF: lead    hold into it, FF
   delay line           146.6  186.4, 199.0  217.3      30.9, 18.3       16.1, 11.3  14.0
   lane 0 table         145.1  197.5, 197.8  221.9      24.4, 24.1       17.1, 17.0  25.0
   lane 1 table         142.2  193.1, 193.7  218.8      25.7, 25.1       16.8, 16.3  21.9
   lane 2 table         148.1  198.3, 197.9  210.8      12.5, 12.9       11.3, 11.7  21.3
   lane 3 table         145.4  197.7, 196.6  212.6      14.9, 16.0        9.5, 10.3  15.0

Revision B's gates saw the clock at 149.9 to 160.3 ps and its lane 3 table
0.6 ps after its registers. Here they see it at 142.2 to 148.1 ps, and the
worst hold into a macro at FF is 14.0 ps against revision B's 6.4 ps. The
delay line's input setup at SS fell to 105.2 ps (revision B 128.5 ps),
still ample.

Power
-----

The recovery swapped 6,823 of 13,566 cells with slack and undid 95, with
no end under 10 ps; the ECO then added 25 hold buffers and touched 135
nets, and left SLVT at 6.10%. Power by unit on the sign-off's workload,
against revision B (``make power_report``), in mW:

.. code-block:: text

   unit                                     revision B (r24)   d512 (attempt 4)
   table macros (Liberty part)                   17.801            17.802
   lanes: Volterra sections                       9.251             9.287
   delay macro (Liberty part)                     2.832             2.833
   clock tree buffers                             2.201             2.189
   lanes: table units                             1.684             1.694
   lanes: estimate and residual                   0.955             0.951
   lanes: sample slots, flags, residual regs      0.584             0.593
   delay line                                     0.502             0.506
   ring node and mailbox                          0.290             0.278
   pin registers, reset and sweep                 0.219             0.241
   output ports                                   0.133             0.127
   hold buffers                                   0.044             0.047
   all cells and macros (Liberty)                36.497            36.547

   outside the macros (sign-off)                 15.86 mW          15.91 mW
   registers, logic, clock tree, leakage         5.67, 7.71,       5.71, 7.74,
                                                 2.48, 0.67        2.47, 0.67

The derivative draws 0.05 mW more outside the macros than revision B, at
the low end of the expected 15.9 to 16.0 mW, although its margin is 10 ps
against revision B's 20: the larger core left fewer cells with slack to
swap (13,566 against 15,779). The new delay macro draws the 64-word macro's
2.83 mW of Liberty power, and the sign-off's macro power rises by 2.5 mW
only because it counts the delay buffer at the tables' 3.5 mW for IR.

Sign-off
--------

Attempt 4's settings were committed, which changed the floorplan's content
stamp, so the layout was rebuilt from the floorplan on. It came out to the
same DEF (71badaef), which ``make DELAY=512 signoff SIGNOFF_FLAGS=--record``
then signed off whole, with the hand-off, the floorplan check and the own
checks before it and the reports after it:

.. code-block:: text

   FLOORPLAN CHECK PASS   (53.92% at the floorplan, 55.35% placed; 276 rows; 2:1 to 0.000 um)
   VT SHARE PASS: SLVT 6.13% of cells, cap 25%
   SCAN FLUSH PASS: 9 chains of 542 542 541 542 542 541 542 541 94 flops, 32 spare flops tied off
   XCHECK PASS: RTL and final netlist, resets core ring both
   depth mutants: all 2 caught at both depths, and their runs pass unpatched
   release_equivalence_fault: exit 2
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lesath_nlec_d512: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup at SS, TT and FF +18.9, +215.4 and +290.0 ps, hold at
FF, TT and SS +7.1, +13.0 and +25.3 ps, scan shift setup at SS, TT and FF
+715.8, +817.8 and +870.4 ps, 54.05 mW on the workload and 15.91 mW outside
the macros, IR drop 2.38%, clock skew 20.4 ps and slew 25.9 ps at TT, port
register skew 10.6 ps at SS, 0 router markers, 29,528 cells synthesized and
33,119 placed, routed utilization 55.79% (56.34% with taps). The reports:

- ``hold_report``: 157 hold buffers, 132 after the tree, none at global
  route and the route, 25 in the ECO.
- ``hold_account``: at FF the ends behind them hold +7.9 ps (input ports)
  and +12.5 ps (registers) at least.
- ``gate_timing``: every macro ahead of its registers, as in the table
  above.
- ``area_report``: 4,583.9 um2 of cells at the floorplan and 4,792.1 um2
  routed; the five macros 1,404.5 um2.
- ``closure_map``: no end under zero; the worst class is the X1 multiply
  (+18.8 ps), then the X2 adder tree (+21.5 ps).

Not checked here: glitch power, which no figure holds, and the release
bars, which the release run applies.
