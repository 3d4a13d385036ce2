r18: the metal-only patch of both grades
========================================

``make patch`` took each grade's base (run r17) to release 1.4's RTL: CLIP
at 0x0005 and the revision in INFO[7:4]. Nine attempts of the 1.0 GHz grade
and three of the fast grade joined the change at the changed registers' data
pins; the fast grade missed setup with each. Attempts 10 to 14 join it on
branches of the registers' cones that have slack, and attempt 14, the stage
as it stands, signed off both grades (see Attempts 10 to 14). Each attempt
kept every cell where it was.

Derivation
----------

The stage reads the base's routed netlist and the new RTL's netlist as one
and-inverter graph, with each register's state a shared input. ABC's sweep
and the SAT solver proved 5,214 of the compare points equal, and 20
registers changed or are new::

   20 registers to patch
   patch of 265 and-nodes on 109 leaves

================================= ===============================================
Registers                          Why they change
================================= ===============================================
``u_mailbox.clip[3:0]``            new, on four spare flops
``result_rdata[3:0]``              CLIP reads at 0x0005
``result_rdata[7:4]``              the revision at 0x0004, from its own tie cells
``config_q``, ``refused_q``        0x0005 is a configuration address now
``step_t[2:0]``, ``step_w[2:0]``   a write to 0x0005 no longer writes STEP
================================= ===============================================

For a changed register the patch is a condition, the cube of register values
shared by every state in which the two netlists differ (the address, the
state, ``config_q``, ``refused_q``, ``ready`` and ``cmd_write`` for the read
data), and the new value under it. The base's data keeps its own path. The
rest of the patch is cut at base nets of proved equal function and mapped
onto the spare masters.

Attempts
--------

=============================================== ============ ========== =========
Attempt                                         Setup at SS  TNS        Max slew
=============================================== ============ ========== =========
1: mapped mux after the base's last gate        -54.8 ps     -176.5 ps  372.7 ps
2: two NAND2, loads split behind any buffer     -295.7 ps    -3394 ps   n/a
3: nearest NAND2 pair or AOI21 and inverter,
   only the patch's nets split                  -11.0 ps     -35.6 ps   330.1 ps
4: as 3, each constant on a spare tie cell      -40.1 ps     -137.4 ps  349.3 ps
5: as 4, register outputs with their polarity   -29.7 ps     -29.7 ps   396.0 ps
6: as 5, both last gates in one group,
   base nets with three patch loads or more
   reached through a spare buffer               -2.3 ps      -2.3 ps    met
7: as 6, the buffers' nets made in order        +2.8 ps      0 ps       met
8: as 7, late or far base nets tapped next
   to their drivers                             +19.5 ps     0 ps       367.1 ps
9: as 7, a plain area mapping                   -0.4 ps      -0.4 ps    met
=============================================== ============ ========== =========

Times are on the flow's extraction at the end of the stage; the limit on
slew is 320 ps. In attempt 1 the mapper put an inverter and an OAI21 from
two groups 20 um apart behind the read data's late path. Attempt 2 gave each
changed register two NAND2, but the groups hold two NAND2 each, so the
pairs spread over the die, and the load splitting put buffers up to 77 um
away onto the address decode. Attempt 3 picks for each register the nearest
NAND2 pair or an AOI21 with its inverters, and splits only the patch's own
nets with a buffer within 20 um. Its worst path is the read data, whose base
arrives at 1100 ps and gains two short gates.

The third layout used 210 spares (the mapped logic, 16 last stages, 4 flops
and 4 revision ties) and three spare buffers, touched 371 nets and routed
with no violation and no antenna fault. It is not
a valid layout, though: its mapped patch drove some inputs with a constant,
which the stage read as a net name, so one NAND2 input (``spare_g10_nand2_2/A``,
the hold term of ``refused_q``) was left undriven, and the sign-off's
structure check failed on it. Attempt 4 gives each constant a spare tie
cell. Its mapping and placement came out differently, with 206 spares, 365
nets touched and the read data 40.1 ps short. The spread between attempts 3
and 4 comes from the greedy placement of the patch on the spares, which
nothing in the stage steers by timing. Clock skew can't be borrowed and no
cell resized, so what is left is the placement of the last gates and the
load on the shared change conditions.

Attempts 1 to 4 were wrong in function as well. The derivation took a base
net that holds a node's complement, such as a register's QN, for the node
itself, so the change conditions read ``config_q`` and its kind inverted. The
sign-off of attempt 4 found it (``equiv`` and ``rtl``: 11 of 4,433 registers
differ, and every gate-level run read INFO as 000a), and so did the stage's
own compare once the spare flops were named as the registers they hold::

   changed  reg:u_mailbox.result_rdata[0] ... reg:u_mailbox.step_w[0]   (11 registers)

Attempt 5 inverts such a net. Its patched netlist, with the four spare flops
named as the CLIP registers, equals the new RTL's netlist at every one of
5,225 compare points by the stage's own compare. It uses 220 spares and
touched 381 nets. Its worst setup end on the flow's extraction is still the
read data path, and the change conditions that many last gates share drive
AOI21 inputs at 396 ps of slew, over the 320 ps limit.

In attempt 5 the read data's last two gates still sat in two groups 18 um
apart, since the nearest free inverter was elsewhere: the AOI21 took 60 ps
and the inverter 49 ps behind a base path that arrives at 1049 ps. Its
sign-off (``frozen``, ``equiv``, ``rtl``, ``structure`` and gate-level
simulation passed) read -14.6 ps at ``result_rdata[6]`` and 380 ps of slew
at seven AOI21 inputs, all on one base net that fed five patch gates across
the die. Attempt 6 takes each register's two last gates from one group,
and a base net with three patch loads or more reaches them through a free
spare buffer among them. Its routed netlist failed the stage's own
compare, with a net of two drivers: each buffer's net was put at the head
of the edit list as it was made, which shifted the later buffers' edits
onto the wrong lines. Attempt 7 lists the nets once, ahead of the edits. Its patched netlist equals the new
RTL's netlist at all 5,225 compare points by the stage's own compare.

Attempt 8 tapped every base net with less than 80 ps of setup slack, or with
a patch load over 25 um from its driver, through a spare buffer or an
inverter pair next to the driver. It gained setup but broke the slew limit
where the nearest free spare stood far from the driver, so it was taken
back, and the stage is that of attempt 7.

Attempt 7 did not come out the same every time. Its first build gave one
patched DEF (sha256 77ff3b7c...), two later builds, one of them from a clean
checkout, another (fb150d4d...), and a fourth build the first again. The
derivation gave the same patch each time, but the mapping onto the spare
masters did not: the synthesis run's default ABC script mapped the same
patch to other cells when the machine was loaded by other runs, and the
pricing rounds then took another course. Attempt 9 maps with a plain
script (``strash; dc2; map -a; topo``) after a synthesis without ABC, which
gave the same cells in eight runs side by side. It uses 222 spares, and
its patched netlist equals the new RTL's netlist at all 5,225 compare
points by the stage's own compare. The sign-off below is of attempt 9.

Sign-off of attempt 9
---------------------

The sign-off of attempt 9 (``signoff run signoff/lesath_nlec.toml --record``)::

   SIGNOFF OPEN lesath_nlec (not signed off): 28 passed; open: goals;
   not applicable: antenna, rebuilt, levels, faults, record

Every check passed but the goal on the power outside the macros, which is
listed in ``signoff/pending``. Among them:

- ``frozen``: the base layers, pins, pin order, outline and ports equal the
  base's (the DEFs hold the same 71,162 instances in the same places). The
  check's figures are 5 cells added, 0 removed, 0 moved, 0 resized and 393
  nets rerouted. We did not find what the five added cells are, since no
  instance differs between the two DEFs.
- ``equiv`` against the new RTL's netlist and ``rtl`` against the new RTL,
  with the spare flops paired with the CLIP registers by the check itself.
- The whole bench at gate level (``gatesim``), 24 of 24.
- ``slack`` and ``electrical`` in both modes: setup +12.6 ps at SS, hold
  +7.1 ps at FF, no slew, capacitance or fanout over its limit.

====================================== ========================== ==========================
Figure                                 Base (r17)                 Patched
====================================== ========================== ==========================
setup at SS / TT / FF, func            +27.6 / +281.7 / +329.3 ps +12.6 / +243.2 / +306.2 ps
setup at SS, shift                     +729.4 ps                  +729.1 ps
hold at FF / TT / SS                   +7.1 / +12.9 / +21.6 ps    +7.1 / +12.9 / +21.5 ps
power, total / outside the macros      52.41 / 16.78 mW           52.51 / 16.87 mW
leakage                                0.692 mW                   0.692 mW
wire length                            207,153 um                 216,243 um
IR drop                                2.39%                      2.39%
clock latency / skew / port skew at SS 196.4 / 22.3 / 8.8 ps      196.8 / 22.3 / 8.9 ps
====================================== ========================== ==========================

The patch costs 0.10 mW outside the macros on the workload. A clean
checkout with an empty build folder and an empty HOME (``make STEP=base
eco``, then ``make patch``) gave the same base DEF (5a9a84f5...) and the same
patched DEF (d97ad4c4...) as the working folder. ``make handoff
HANDOFF_FROM=patch`` then wrote the hand-off views from the patched layout,
and the pin table regenerated from them agreed with the committed one::

   PASS pin table: 25 rows for 188 pins agree with the hand-off

Its picture is
``r18_patched_routed.png``; the used spares are not marked in it.

The fast grade
--------------

``make GRADE=fast patch`` on the fast grade's base (run r17, 24.37% SLVT)
derived the same 20 registers and routed with no violation, but the flow's
extraction read::

   worst slack max -104.7
   tns max -630.9
   spare_g13_nor2_2/B   320.00  448.21 -128.21 (VIOLATED)

The worst path is the base's own path to ``step_w[2]``, which arrived at
936.8 ps in the base and arrives at 1071.7 ps after the patch, before the
patch's two gates add 70 ps more. The patch's taps load base nets on that
path with long wires: ``_34183_`` went from 1.1 to 11.4 fF (15.9 to 63.7
ps), ``_35736_`` from 3 to 4 loads and the old data net from 5.5 to 9.4 fF.
The 1.0 GHz grade has the slack to carry such loads and the fast grade has
not. Two more attempts tapped the base nets next to their drivers:

============================================ ============= ==========
Fast grade attempt                           Setup at SS   TNS
============================================ ============= ==========
F1: the stage of attempt 7                   -104.7 ps     -630.9 ps
F2: nets under 150 ps of slack tapped
    through a buffer next to the driver      -132.1 ps     -1021.7 ps
F3: nets under 80 ps of slack or with a
    load over 25 um away, by buffer or
    inverter pair                            -128.3 ps     -712.4 ps
============================================ ============= ==========

58 of the patch's 101 base nets have less than 150 ps of slack in the fast
grade, and the pool holds 32 buffers. F2 left 31 late nets untapped and F3
30, and the taps that were made put a cell, often from the next group, on
a late path. What limits the fast grade is the pool: a patch of this size
on a base closed by threshold swaps needs a buffer next to each late net it
reads, or spare groups dense enough near the mailbox to build its decode
from register outputs there. F1 to F3 ran with the default mapping of
attempt 7, and a clean checkout rebuilt the fast grade's base (fe3dcf65...)
and F1's patched DEF (07361b4d...) byte for byte. The fast grade was not
patched again with attempt 9's mapping. The fast grade's release 1.4 is
open.

The sign-off of F1 (``signoff run signoff/lesath_nlec_fast.toml``)::

   SIGNOFF FAIL lesath_nlec_fast (not signed off): 27 passed;
   failed: slack, electrical, record

   fail setup/func/SS: -0.07659 ns (at least 0), u_mailbox.cmd_write$_DFFE_PP_/QN
        to u_mailbox.step_w[2]$_SDFFE_PP0P_/D; 13 of 9689 endpoints miss, by 0.4959 ns in all
   fail slew/func/SS: 5 pins over; worst spare_g13_nor2_2/B 0.4588 ns (at most 0.32)

``frozen`` (5 cells added, 0 removed, moved or resized, 417 nets rerouted),
``equiv``, ``rtl`` and the gate-level bench passed, so the fast grade's patch
is right in function and misses on timing alone. Hold at FF is +7.4 ps, and
the power outside the macros 19.39 mW (goal 19.5). The misses stand in
``signoff/pending`` with these figures; the record is not written, since the
layout is not final.

Attempts 10 to 14: cuts on branches with slack
----------------------------------------------

What F1 to F3 show is that a patch joined at a register's data pin puts its
gates, and its taps, on the one path of that register that has no time to
spare. Attempts 10 to 14 join the change where the register's cone has
slack. A stage of its own (``flow/patch_slack.tcl``) times the routed base
on the flow's extraction and writes each net's and each gate input's setup
slack. For each changed register the derivation then looks for a cut: an
input of a base gate within ten gates of the data pin whose slack is at
least 60 ps and beats the data pin's by 40 ps, driven from then on by the
net itself except under a cube of register values, where it takes a
constant or the new value. A cut stands only where the SAT solver proves
that every register behind the gate then takes its new next state. The
same slack bars the patch from loading a gate-driven base net with under
60 ps of slack.

============================================ ============ ========= ============ ========= =========
Attempt                                      Fast, setup  Fast, TNS 1.0 GHz,     Max slew  Spares
                                                                    setup                  (fast)
============================================ ============ ========= ============ ========= =========
10: cuts, slackest candidate first,
    area mapping (fast grade only)           -205.9 ps    -1080 ps  not routed   n/a       200
11: nearest candidate first, delay mapping   -30.2 ps     -41.5 ps  +19.4 ps     511.5 ps  197
12: as 11, the slackest net of a function,
    no driver under x1, placement weighted
    by slack                                 -7.0 ps      -7.0 ps   +19.3 ps     met       214
13: as 12, a gate's pins on one net cut
    together                                 -6.9 ps      -6.9 ps   +19.2 ps     met       203
14: as 13, each net pulls as one, a cut's
    base net four times                      +27.2 ps     0 ps      +19.0 ps     met       203
============================================ ============ ========= ============ ========= =========

Times are on the flow's extraction at the end of the stage; max slew is the
fast grade's, and the 1.0 GHz grade met the slew limit in attempts 11 to 14.
The spares are those that the mapping and the last gates took, before the
stage's spare buffers.

Attempt 10 found cuts for six registers, but tried the candidates with the
most slack first, which lie at the cone's leaves, where one input seldom
decides a register alone; it found none of the read data's. Without the
base nets under 60 ps, the area mapping built the read data's condition as
a chain of 14 spares across nine groups from ``addr[2]``, which missed by
205.9 ps. Attempt 11 tries the inputs nearest the data pin first and maps
for the fewest levels: 14 of the 16 changed registers took a cut, every bit
of the read data among them, one to three gates before its data pin. Two
misses were left. ``result_rdata[5]``'s cut at ``_35468_/C`` had 206.6 ps
of slack, and its two gates sat in two groups (g21 and g02) behind a weak
OA332x1, whose net grew to 6.4 fF, with 12.7 fF between the two gates; the
cut cost 236 ps. ``step_w[1]`` had no cut and went from +121.3 to -11.2 ps:
about 50 ps where the patch tapped the inverter behind ``cmd_write``
(``_34183_``, 1.1 to 9.0 fF), the first of the nets of its function by
name, and the rest in the wire to its last gates and in the gates. A base
net driven by an INVxp33 fed two spares 25 and 30 um away, at 511.5 ps of
slew.

Attempt 12 taps, of the nets that carry one function, the one with the most
slack, loads no net whose driver is weaker than x1, and weights the
placement: a base net with under 200 ps of slack pulls the gates that load
it the harder the less slack it has, and a cut pulls the gate that drives
it four times as hard. ``step_w[1]`` still missed by 7.0 ps: its AO32 takes
the write data on two pins, A2 and A3, and a cut of one of them alone
changes nothing. Attempt 13 cuts a gate's pins on one net together, which
gave ``step_w[1]`` its cut, and left ``result_rdata[5]`` at -6.9 ps: its
cut's first gate sat in group g17, next to the revision bit's tie cell and
some 70 um from the OA332x1 (52 um across), and its second in g18. We read
that as the pull of the members of the shared decode nets, each as strong
as the cut's. Attempt 14 shares each net's pull among its pins, so that a net of many
members pulls no harder than one of two, and gives a cut's base net the
cut's weight. The fast grade then met setup by 27.2 ps on the flow's
extraction, its worst ends being the base's own lane paths; the read data
is at +28.7 ps. In both grades 15 of the 16 changed registers take the
change on a cut; ``config_q``, whose data has over 300 ps of slack, meets it
at its data pin.

Attempt 14's patched netlists, with the spare flops and tie cells named as
the registers and revision bits they hold, equal the new RTL's netlists at
all 5,225 compare points by the stage's own compare, in both grades. Each
grade's patch uses 208 spares: the mapped logic, ``config_q``'s last gates,
four flops, four revision ties and three spare buffers in front of base
nets with three patch loads or more, and in the fast grade two more buffers
that the stage's timing repair put in front of loads. A clean
checkout with an empty build folder and an empty HOME (``make GRADE=fast
STEP=base eco``, then ``make GRADE=fast patch``) rebuilt the fast grade's
base (fe3dcf65...) and attempt 14's patched DEF (860ef14e...) byte for
byte.

Sign-off of attempt 14
----------------------

Each grade's sign-off of attempt 14 (``signoff run signoff/lesath_nlec_fast.toml
--record`` and ``signoff run signoff/lesath_nlec.toml --record``)::

   SIGNOFF PASS lesath_nlec_fast: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

   SIGNOFF OPEN lesath_nlec (not signed off): 28 passed; open: goals;
   not applicable: antenna, rebuilt, levels, faults, record

A first sign-off of the fast grade without ``--record`` failed only on its
four pending rows, which now had nothing under them, and on the record of
release 1.3's wire length (217,975 um against 210,040 um, spare cells and
patch wires); the rows were taken out and the run repeated with
``--record``. The 1.0 GHz grade is open on the goal on the power outside the
macros alone, which stays in ``signoff/pending``. In both, ``frozen`` judged
the base layers, pins, pin order, outline and ports equal to the base's,
``equiv`` compared the patched netlist with the new RTL's netlist and
``rtl`` with the new RTL, and the whole bench passed at gate level
(``gatesim``, 24 of 24). ``frozen`` counts 4 cells added in both grades,
though the two DEFs and netlists hold the same instances in the same
places; the figure equals the number of spare flops that became CLIP
registers, but we did not find what the check counts.

====================================== ======================= ======================= ======================= =======================
Figure                                 1.0 GHz base (r17)      1.0 GHz, attempt 14     Fast base (r17)         Fast, attempt 14
====================================== ======================= ======================= ======================= =======================
setup at SS / TT / FF, func            +27.6 / +281.7 /        +27.7 / +245.9 /        +33.0 ps at SS          +32.5 / +159.2 /
                                       +329.3 ps               +305.5 ps                                       +214.2 ps
setup at SS, shift                     +729.4 ps               +725.6 ps                                       +634.6 ps
hold at FF / TT / SS                   +7.1 / +12.9 / +21.6 ps +7.1 / +12.9 / +21.6 ps +7.5 ps at FF           +7.5 / +12.9 / +16.1 ps
power, total / outside the macros      52.41 / 16.78 mW        52.50 / 16.86 mW        57.13 / 19.28 mW        57.22 / 19.37 mW
wire length                            207,153 um              213,736 um              211,218 um              217,975 um
IR drop                                2.39%                   2.39%                   2.55%                   2.55%
clock latency / skew / port skew at SS 196.4 / 22.3 / 8.8 ps   196.7 / 22.3 / 8.8 ps                           195.8 / 14.6 / 5.8 ps
nets rerouted (``frozen``)                                     363                                             366
spares used, of 608                                            208                                             208
====================================== ======================= ======================= ======================= =======================

The fast grade's figures of its base are those recorded in r17; the blanks
were not read for this table. The patch costs 0.08 mW outside the macros in
the 1.0 GHz grade and 0.09 mW in the fast grade, on the workload. The
project's scan flush (``make scan_flush``) passed on both patched netlists,
with the four CLIP flops in their chains and 28 spare flops tied off, and
the SLVT share is the base's (11.30% and 24.37%), since no cell changed.
A clean checkout with an empty build folder and an empty HOME rebuilt both
grades' bases (5a9a84f5..., fe3dcf65...) and attempt 14's patched DEFs
(a5d6af36..., 860ef14e...) byte for byte, while the working folder's
sign-off ran beside it. ``make handoff HANDOFF_FROM=patch`` wrote each
grade's hand-off views from its patched layout; the pin tables regenerated
from them agree with the committed ones, and the fast grade's LEF pins equal
the 1.0 GHz grade's::

   PASS pin table: 25 rows for 188 pins agree with the hand-off
   PIN COMPARE PASS: 190 pins of lesath_nlec (152.28 x 76.14 um) equal in
   build/handoff/lesath_nlec.lef and build/fast/handoff/lesath_nlec.lef

The pictures are ``r18_patched_routed.png`` (1.0 GHz grade) and
``r18_fast_patched_routed.png`` (fast grade), both of attempt 14; the used
spares are not marked in them. The release run of attempt 14 is r19.
