===============================
r10: power on the same workload
===============================

Release 1.0 (run r09) drew 61.48 mW on the workload at TT, 18.86 mW of it
outside the macros. The targets of release 1.1 are 55.0 mW in all and
16.5 mW outside the macros, with every other target of 1.0 kept. This record
takes the sign-off's power check of r09 apart by unit, gives each measure
with its cause and its expected and measured saving, and names what
was tried and missed. All figures are the sign-off's power check (``signoff
run --only power``) on the routed block of each trial, on the bench's
``test=workload`` run at TT, unless the text says otherwise. Figures that
rest on the macros' abstract views are estimates.

Where the power went
====================

``scripts/power_by_unit.py`` shares each logic cell's power among the units
of the registers that its outputs reach, and counts registers, clock gates
and macros in the unit of their names. On r09:

.. code-block:: text

   unit                                                  registers    logic    other    total  (mW)
   table macros (Liberty part)                               0.000    0.000   22.104   22.104
   lanes: Volterra sections                                  5.279    6.073    0.000   11.352
   delay macro (Liberty part)                                0.000    0.000    5.517    5.517
   clock tree buffers                                        0.000    0.000    2.656    2.656
   lanes: table units                                        0.910    0.750    0.000    1.660
   lanes: estimate and residual                              0.461    0.856    0.000    1.317
   lanes: sample slots, flags and residual registers         0.445    0.182    0.000    0.627
   delay line                                                0.248    0.273    0.000    0.521
   pin registers, reset and sweep                            0.189    0.063    0.000    0.252
   ring node and mailbox                                     0.118    0.128    0.000    0.247
   output ports                                              0.000    0.157    0.000    0.157
   hold buffers                                              0.000    0.000    0.067    0.067

The sign-off adds the requirements' 15.0 mW for IR analysis (3.5 mW for each
table, 1.0 mW for the delay buffer) to the macros' Liberty power, which makes
42.62 mW of macros and 61.48 mW in all.

Four findings decided the measures:

- Each macro drew 5.5 mW, 2.69 mW on each of its two clock pins (1.345 pJ an
  edge in its Liberty view), whatever ``ren`` and ``wen`` said. The tables
  are read and written in four cycles of five, and the delay buffer was read
  in every cycle although its read data changes one cycle in five.
- A flop that was clocked every cycle drew 1.2 uW with its data at rest (the
  SEL registers, 240 flops, 0.29 mW). The X0 products, the weighted
  products, the rounded estimate parts and the window took their clock in
  the cycle with no symbol too.
- The products carried from X1 to U0 in three stages of 80 flops a lane
  (960 flops, 1.55 mW) copied every product three times for one use.
- Leakage was 0.68 mW, 0.64 mW of it in the macros, so a change of threshold
  could not reach the targets.

Measures
========

Each trial added its measures to the one before it and was routed and
judged by the power check. The release run r11 built the last one.

.. list-table::
   :header-rows: 1

   * - Trial
     - Measures
     - Expected
     - Total (mW)
     - Macros (mW)
     - Outside macros (mW)
   * - r09
     - release 1.0
     -
     - 61.48
     - 42.62
     - 18.86
   * - A
     - a clock gate on each macro clock pin; the delay buffer read only on a new word; gates on the products, weighted products, rounded estimate parts, SEL and window
     - macros -7.0, rest -1.3
     - 53.38
     - 35.63
     - 17.74
   * - B
     - products wait in three slots from X1 to U0 instead of three stages
     - rest -0.9
     - 52.44
     - 35.63
     - 16.81
   * - C
     - samples wait in three slots from X0 to X3; the mailbox sees lane read data only when an access is done; scan chains stitched by clock gate
     - rest -0.2
     - 52.52
     - 35.63
     - 16.89
   * - syn1
     - C with power weighted in synthesis (``-power 1``)
     - unknown
     - 52.38
     - 35.63
     - 16.74
   * - syn2
     - D with ``-power 3``, on 4 threads
     - unknown
     - 52.39
     - 35.63
     - 16.76
   * - D
     - C with the slot registers declared one by one, ``-power 1``, and only BUFx4 and BUFx8 in the tree; ECO
     - rest -0.2
     - 52.58
     - 35.63
     - 16.95
   * - E
     - D with the tree's buffer list of 1.0 again; ``make signoff`` and ``--release`` on a clean clone of 07bcb8f
     - rest -0.06
     - 52.49
     - 35.63
     - 16.85
   * - t5
     - E with gates on the ``fir_`` and residual pin registers and on the table's read registers, and one-hot slot selects
     - rest -0.25
     - 52.24
     - 35.63
     - 16.60
   * - r11
     - t5 with the mailbox's read data as in 1.0: release 1.1
     - rest -0.06
     - 52.28
     - 35.63
     - 16.64

Trials A to C, syn1, syn2 and t5 were judged on the main flow's database,
D, E and r11 on the ECO's, which ``make signoff`` hands off. Trial syn2
drew 16.76 mW outside the macros, 0.19 mW under D, from which it differs
only in the power weight and the thread count. That is about the size of the
smaller measures, so those are given as measured and not as proved. The
slot registers of D are declared one by one, because the arrays of C made
the sign-off's mutant prover stop on a memory cell that it cannot model.
Trial E's runs, which passed every check but the power goal:

.. code-block:: text

   make signoff:           SIGNOFF OPEN lesath_nlec (not signed off): 28 passed; open: goals
   signoff run --release:  fail power_outside_macros_mw: 16.854 (at most 16.5)
                           SIGNOFF FAIL lesath_nlec (not signed off): 28 passed; failed: goals

The part outside the macros stays 0.14 mW over its goal, and it is listed in
``signoff/pending`` with the figure of the release run. Four rounds of
measures took it from 18.86 to 16.64 mW: the clock gates of trial A, the
slots of trials B and C, the power-weighted synthesis of syn1 and D, and the
gates on the pin and read registers of t5. What is left is mostly the
Volterra sections (9.9 mW, of it 6.1 mW of logic), whose weight multiply,
adder tree, weight update and product formers change with every symbol.
Their X1 and X2 stages both keep only 35 to 45 ps at SS, so neither can take
in the other's work to save the 880 registers between them.

What each measure did
---------------------

Macro clock gates
   The wrappers put a gate on each clock pin, enabled by ``ren`` and
   ``wen``. A table is read and written in four cycles of five, which saves
   1.08 mW a table. The delay buffer's read data holds the word of the fetch
   position, which no write reaches, so it is read only when the fetch moves
   to the next word: 2.2 mW less on its read pin and 0.5 mW on its write pin.
   The macros' Liberty part fell from 27.62 to 20.63 mW, as expected. This is
   an estimate on the abstract views. The gates stand in for the buffers that
   fed the macro clock pins from the register tree, so the macros are still
   clocked beside their registers (see Timing of the gates).

Gates on valid, and on the SEL write
   The X0 products, the weighted products and the rounded estimate parts now
   take their clock only for a sample of the lane, the SEL registers only
   for reset and a mailbox write, and the window only for a shift. Registers
   outside the macros fell from 7.55 to 6.68 mW in trial A, and the clock
   tree from 2.66 to 2.41 mW, since a gated branch of the tree toggles as
   seldom as its registers.

Product slots
   An updating sample leaves its products in one of three slots and carries
   the slot's number, so each slot is written once in three updates. The
   product registers fell from 1.55 to 0.62 mW, and the select in front of the
   weight update added 0.32 mW of logic. Net 0.93 mW outside the macros.

Sample slots, mailbox read data and the stitch
   The sample slots took the three sample stages from 0.36 to 0.22 mW. The
   stitch by clock gate made the scan wire 75% longer, and a scan input is
   loaded by its neighbour's output in every cycle. Holding the lanes' read
   data at zero until a mailbox access is done was meant to stop the table
   entries and weights from toggling the mailbox's result logic, but the
   ring node and mailbox drew 0.06 mW more than in r09 after it. Trial C
   ended 0.08 mW above B. Because the three changes came in one trial, their
   parts are not measured apart, and the read data went back to 1.0's form
   in the release.

Power weighted in synthesis
   With ``-power 1`` and inferred clock gates turned off (they would have no
   test enable) the synthesis chose other forms and sizes: 0.14 mW less
   outside the macros than trial C, for 2.7% more cells. ``-power 3`` gave
   no more (syn2).

Gates on the pin and read registers, one-hot selects
   The ``fir_`` symbol and sample pin registers now take their clock with
   their valid at the pin, the residual pin register at X3's valid, and the
   table's read index and entry only for a read. The slot selects at U0 and
   X3 became one-hot, so each is one AND-OR level without a decoder. Trial
   t5 measured 0.25 mW less outside the macros than E, with setup and the
   sign-off's clocks check (port skew 10.4 ps at SS) passing.

Tried and left
--------------

- Power recovery after the global route (``repair_timing -recover_power``)
  changed no cell: the router's repair already sizes every cell for area on
  paths that meet the margin.
- Larger clusters at the leaves of the tree (30 sinks within 80 um) cost
  0.16 mW more on placement estimates than the default. Leaving BUFx12 and
  BUFx16f out of the tree saved 0.08 mW there, with fewer hold buffers, and
  went into trial D, but on the routed block the tree drew 0.06 mW more than
  with 1.0's list, so E went back to it.
- The 115 small clock gates draw 0.15 mW and the ten macro gates 0.11 mW,
  most of it the macro clock pins' 25 fF. 105 BUFx4 that the tree builder
  adds above the leaves, mostly to balance gated against free branches, draw
  0.42 mW; that was not changed.
- Carrying the six window symbols to U0 in place of the products would take
  672 flops out but needs the 40 product formers a second time, which cost
  1.0 mW in trial A: no net gain.
- The inverters behind the flops' QN outputs draw 0.73 mW (3,134 of them).
  Synthesis keeps each register's polarity so that the sign-off can pair
  registers with the RTL, which leaves them there.

Power by unit, before and after
===============================

``make power_report`` on the sign-off's power check of r09 and of the release
run r11, in mW. Registers include the clock gates, logic is shared out as
above, and the macros' part is their Liberty power alone.

.. list-table::
   :header-rows: 1

   * - Unit
     - r09
     - r11
   * - table macros (Liberty part, estimate)
     - 22.10
     - 17.80
   * - delay macro (Liberty part, estimate)
     - 5.52
     - 2.83
   * - lanes: Volterra sections
     - 11.35
     - 9.93
   * - clock tree buffers
     - 2.66
     - 2.05
   * - lanes: table units
     - 1.66
     - 1.71
   * - lanes: estimate and residual
     - 1.32
     - 1.04
   * - lanes: sample slots, flags and residual registers
     - 0.63
     - 0.62
   * - delay line
     - 0.52
     - 0.51
   * - ring node and mailbox
     - 0.25
     - 0.30
   * - pin registers, reset and sweep
     - 0.25
     - 0.24
   * - output ports
     - 0.16
     - 0.14
   * - hold buffers
     - 0.07
     - 0.11
   * - all cells and macros (Liberty)
     - 46.48
     - 37.28
   * - with the requirements' 15.0 mW for the macros
     - 61.48
     - 52.28

The table units gained the macros' ten clock gates and their read gates,
0.05 mW in all. The hold buffers rose from 0.07 to 0.11 mW (see Hold
buffers). The ring node and mailbox drew 0.05 mW more than in r09 although
their RTL is that of 1.0; the cone sharing splits the logic between the
lanes' read data and the mailbox's result with the units that also read
that data.

Timing of the gates
===================

The sign-off times every gate in both modes, and its slack check passed in
r11. ``make gate_timing`` read the same layout at SS and at FF on the
sign-off's parasitics. Every gate's enable keeps at least 138 ps of setup at
SS (the delay buffer's read gate, whose enable is the fetch compare) and 62 ps
of hold at FF. Lines from its summary at SS (gate, count, clock arrival,
worst enable setup and hold):

.. code-block:: text

   u_delay.u_ram.u_read_gate                              1   187.0 to  187.0  setup   138.2  hold  232.1
   u_gate_rx                                              1    64.8 to   64.8  setup   323.1  hold  225.3
   u_lane[*].u_pair.u_table.u_ram.u_read_gate             4   184.1 to  188.4  setup   332.4  hold  213.3
   u_lane[*].u_pair.u_volterra.product[*].u_gate_weight  40   139.9 to  152.9  setup   215.9  hold  277.1
   u_lane[*].u_pair.u_volterra.u_gate_select              4   103.7 to  138.5  setup   194.0  hold  276.9

   u_delay.u_ram.u_macro                   rclk  pin  255.8  gate  187.0  registers  220.7  in setup  207.1  hold  68.4  read  380.7
   u_lane[0].u_pair.u_table.u_ram.u_macro  rclk  pin  257.5  gate  188.4  registers  209.2  in setup  389.5  hold  80.1  read  516.7

The macros' gates hang on the net that feeds the nearest leaf buffer, 21 to
33 ps ahead of the registers, but an ICGx3 with its 25 fF pin takes about
70 ps, where the buffer that it replaced took about 15. Each macro is
therefore clocked 35 to 48 ps after its unit's registers at SS, against 6 to
19 ps before them in r09. That costs the read paths about 50 to 70 ps (the
tables' read data keeps 513 to 536 ps at SS, the delay buffer's 381 ps) and
gives the macro inputs as much setup. Hold into the macros at FF fell to 3.7
to 5.6 ps, the block's worst hold (``write_entry[0]`` into lane 3's table at
+3.4 ps), and 66 hold buffers now sit at macro pins, none in r09. The table
update loop in U0 does not pass through the macro and keeps 112.6 to
220.7 ps at SS.

Hold buffers
============

``make hold_report`` on r09 and r11, by stage and by the class of the end
that each chain serves:

.. list-table::
   :header-rows: 1

   * - Stage or class
     - r09
     - r11
   * - tree
     - 172
     - 296
   * - global route
     - 10
     - 13
   * - ECO
     - 65
     - 22
   * - all
     - 247
     - 331
   * - at input ports
     - 141
     - 125
   * - at macro pins
     - 0
     - 66
   * - at registers, of them at scan inputs
     - 106, 104
     - 140, 5

Stitching by clock gate took the scan-input buffers from 104 to 5. The later
macro clocks added 66 at macro pins and most of the 135 buffers that now sit
on short paths from registers into logic gates (``A``, ``A1``, ``A2``,
``B`` and ``B1`` pins): of the 66 ends that those chains serve, 52 are
gates whose output drives a table's write address, data or mask, 1 a read
address, 2 a gate's enable and 11 other logic. The hold buffers draw
0.11 mW.

Not checked
===========

- The measures of trial C were judged together, and the stitch's own cost in
  scan wire was not measured apart.
- The activity comes from a run without cell delays, so glitch power in the
  multiply-accumulate logic is left out of every figure here.
- The macros' savings rest on their abstract Liberty views, in which all
  power is on the clock pins.
