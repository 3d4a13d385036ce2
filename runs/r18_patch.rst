r18: the metal-only patch of the 1.0 GHz grade
==============================================

``make patch`` took the 1.0 GHz grade's base (run r17) to release 1.4's RTL:
CLIP at 0x0005 and the revision in INFO[7:4]. Three attempts were routed;
each kept every cell where it was.

Derivation
----------

The stage reads the base's routed netlist and the new RTL's netlist as one
and-inverter graph, with each register's state a shared input. ABC's sweep
and the SAT solver proved 5,214 of the compare points equal, and 20
registers changed or are new::

   20 registers to patch
   patch of 265 and-nodes on 109 leaves

=============================== ===============================================
Registers                        Why they change
=============================== ===============================================
``u_mailbox.clip[3:0]``          new, on four spare flops
``result_rdata[3:0]``            CLIP reads at 0x0005
``result_rdata[7:4]``            the revision at 0x0004, from its own tie cells
``config_q``, ``refused_q``      0x0005 is a configuration address now
``step_t[2:0]``, ``step_w[2:0]`` a write to 0x0005 no longer writes STEP
=============================== ===============================================

For a changed register the patch is a condition, the cube of register values
shared by every state in which the two netlists differ (the address, the
state, ``config_q``, ``refused_q``, ``ready`` and ``cmd_write`` for the read
data), and the new value under it. The base's data keeps its own path. The
rest of the patch is cut at base nets of proved equal function and mapped
onto the spare masters.

Attempts
--------

============================================ ============= ========= ===========
Attempt                                      Setup at SS   TNS       Max slew
============================================ ============= ========= ===========
1: mapped mux after the base's last gate     -54.8 ps      -176.5 ps 372.7 ps
2: two NAND2, loads split behind any buffer  -295.7 ps     -3394 ps  n/a
3: nearest NAND2 pair or AOI21 and inverter,
   only the patch's nets split               -11.0 ps      -35.6 ps  330.1 ps
4: as 3, each constant on a spare tie cell   -40.1 ps      -137.4 ps 349.3 ps
5: as 4, register outputs with their polarity -29.7 ps     -29.7 ps  396.0 ps
6: as 5, both last gates in one group,
   base nets with three patch loads or more
   reached through a spare buffer             -2.3 ps      -2.3 ps   met
7: as 6, the buffers' nets made in order     +2.8 ps       0 ps      met
============================================ ============= ========= ===========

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
with no violation and no antenna fault. Its picture is
``r18_patched_routed.png``; the used spares are not marked in it. It is not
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

Sign-off
--------

The sign-off of attempt 7 (``signoff run signoff/lesath_nlec.toml --record``):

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
not. The fix is to reach base nets on late paths only through spare
buffers next to their drivers, and to take register outputs rather than
decode nets, which needs more buffers than the 32 of the pool. That was not
tried. The fast grade's release 1.4 is open.
