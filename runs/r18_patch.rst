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

Sign-off
--------
