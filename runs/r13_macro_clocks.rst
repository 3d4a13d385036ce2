==========================================
r13: macro clocks ahead of their registers
==========================================

In release 1.1 (run r11) each SRAM macro was clocked 35 to 48 ps after its
unit's registers at SS. Its two clock gates, ICGx3 with the macro's 25 fF
pin behind each, hung on the net in front of the nearest leaf buffer and took
about 70 ps where that leaf buffer took 35 to 40. The macros' inputs hold for
50 ps after their clock, so hold into the tables was the block's worst
(+3.4 ps at FF) and took 66 hold buffers at the macro pins and 128 more in
front of the logic that drives the tables' write pins. This run moves the
gates up the tree and looks at the BUFx4 cells that the tree builder adds.

The unchanged flow reproduced r11's sign-off figures exactly on this machine,
and every variant ran from that placement on 8 threads. Trials were judged at
the tree and the global route. The variants that looked right were routed, went
through the ECO stage, and then through the sign-off's slack, clocks and
power checks, ``make gate_timing``, ``make hold_account`` and ``make
hold_report``.

Macro clocks
============

Moving the gates one level up, to the net in front of the leaf buffer's
driver, was not enough with ICGx3 (A). ICGx8DC there (B) clocked the macros
early enough at SS, but its 6 fF clock pins and their wire slowed the tree
nets that they hung on, so the registers below came later, lane 0's macro
stayed 3 ps behind its registers at FF, and the port skew rose by 5 ps. In
the kept variant (F2) each macro's two gates share a BUFx8 of their own, fed
two levels above the nearest leaf buffer and placed beside the driver of the
net that it taps. The tree nets then carry one small buffer input each.
With a BUFx16f there (F1) the macros came about 10 ps earlier still at SS,
for 0.03 mW more.

In the table below a pin's arrival is the read clock pin's less the mean
arrival at its unit's registers, and the hold buffers are given in all and as
the tree's, the global route's and the ECO's.

.. list-table:: Variants at sign-off
   :header-rows: 1

   * - Variant
     - Pin at SS (ps)
     - Pin at FF (ps)
     - Hold buffers
     - Hold at FF
     - Setup at SS
     - Port skew at SS
     - Outside macros
   * - r11: ICGx3 beside the leaf buffer
     - +35 to +48
     - +23 to +30
     - 331 (296, 13, 22)
     - +3.4 ps
     - +34.4 ps
     - 10.4 ps
     - 16.641 mW
   * - A: ICGx3 one level up
     - +3 to +18
     - +4 to +13
     - 162 (131, 6, 25)
     - +3.7 ps
     - +31.5 ps
     - 10.6 ps
     - not measured
   * - B: ICGx8DC one level up
     - -5 to -22
     - -7 to +3
     - 159 (130, 3, 26)
     - +3.7 ps
     - +48.2 ps
     - 15.4 ps
     - 16.683 mW
   * - F1: ICGx8DC behind a BUFx16f, two levels up
     - -26 to -42
     - -10 to -20
     - 135 (120, 3, 12)
     - +4.0 ps
     - +42.0 ps
     - 10.1 ps
     - 16.678 mW
   * - F2: ICGx8DC behind a BUFx8, two levels up (kept)
     - -14 to -30
     - -4 to -16
     - 143 (118, 7, 18)
     - +5.1 ps
     - +33.1 ps
     - 9.8 ps
     - 16.648 mW

The worst setup path at SS is the X1 weight multiply in every variant but
F1, and its slack spread from +31.5 to +48.2 ps over these five layouts
without any change to that logic. We read that spread as the repair's own
and not as a gain or loss of the clock change.

Lines of ``make gate_timing`` for lane 0, the latest macro, before and after:

.. code-block:: text

   r11  SS  u_lane[0].u_pair.u_table.u_ram.u_macro  wclk  pin  257.8  gate  188.4  registers  209.2  in setup  389.5  hold  80.1  read  516.7
   r11  FF  u_lane[0].u_pair.u_table.u_ram.u_macro  wclk  pin  150.5  gate  115.4  registers  119.9  in setup  667.7  hold   4.9  read  614.4
   F2   SS  u_lane[0].u_pair.u_table.u_ram.u_macro  wclk  pin  196.7  gate  155.7  registers  210.1  in setup  347.3  hold  95.0  read  578.1
   F2   FF  u_lane[0].u_pair.u_table.u_ram.u_macro  wclk  pin  116.3  gate   94.4  registers  120.3  in setup  632.9  hold  10.0  read  648.9

Before and after
================

.. list-table:: r11 against F2, sign-off figures unless noted
   :header-rows: 1

   * - Figure
     - r11
     - F2
   * - read clock pin less unit registers at SS: delay line, lanes 0 to 3 (write pins within 1 ps)
     - +35.1, +48.3, +46.9, +43.4, +38.8 ps
     - -30.3, -14.0, -17.8, -24.7, -29.8 ps
   * - the same at FF
     - +26.6, +30.3, +23.0, +25.0, +25.2 ps
     - -11.9, -4.5, -9.8, -15.7, -12.6 ps
   * - hold at the macro inputs at FF, with their buffers
     - +4.2, +4.9, +5.6, +3.7, +4.4 ps
     - +19.8, +10.0, +21.8, +26.5, +17.5 ps
   * - worst hold at FF
     - +3.4 ps, ``write_entry[0]`` into lane 3's table
     - +5.1 ps, ``sample_slots[2].sample[1]`` to ``table_rounded_x3[11]`` in lane 2
   * - hold buffers at input ports, macro pins, from registers
     - 125, 66, 140
     - 131, 0, 12
   * - of them in front of the tables' write logic (within three cells)
     - 128
     - 0
   * - register-class hold ends at FF, slack without their chains (``make hold_account``)
     - 98 ends, min -37.4, median -9.9 ps
     - 12 ends, min -1.1, median +2.4 ps
   * - setup at SS, func and shift
     - +34.4, +742.9 ps
     - +33.1, +733.0 ps
   * - delay line input setup, read data setup, read gate's enable setup at SS
     - 207.1, 380.7, 138.2 ps
     - 175.9, 440.5, 121.7 ps
   * - clock skew, port skew at SS, clock slew at TT, latency
     - 25.5, 10.4, 27.7, 196.0 ps
     - 21.4, 9.8, 26.4, 196.0 ps
   * - BUFx4 in the tree, tree buffers
     - 100, 289
     - 100, 289 and 5 gate buffers
   * - power on the workload, outside the macros
     - 52.275, 16.641 mW
     - 52.282, 16.648 mW
   * - clock tree, hold buffers (sign-off's split, ``make power_report``)
     - 2.304, 0.107 mW
     - 2.375, 0.047 mW

The gate buffers draw 0.062 mW and the larger gates 0.024 mW more. The hold
buffers that went away saved 0.060 mW, and the power outside the macros rose
by 0.007 mW.

Balancing buffers
=================

The tree has 100 BUFx4, which draw 0.454 mW on the workload. 94 of them drive
registers. 55 sit behind the RTL's ICGx1 gates, which the tree builder may not
size (``ICG*`` is in ``DONT_USE_CELLS``) and which cannot drive their 10 to 16
registers at the tree's edge rate. They toggle only while their gate is open
and draw 0.267 mW. The other 39, with 3 BUFx8, are the leaves of the 281
registers outside every gate, 3 to 10 registers each, under 8 buffers that
feed nothing else. Those two levels stand where the gated registers have their
gate and its buffer, so the free registers arrive with the gated ones (0.173
mW for the 39).

No skew target asks for this. The flow gives the tree builder no skew limit,
and the builder balances branches behind gates against the rest on its own
(Tools, Clock tree). Given the sign-off's 50 ps as a limit, it still balanced
them and built 314 buffers in place of 283. With a limit on skew on purpose
of 40 or 80 ps it built the same tree as without. Told to ignore the delay
behind the gates, it left the free registers without the extra level, but
the skew came to 170 ps.

Taking the free leaves out after the tree did not pay. These trials were
judged at the global route against the same tree without them.

- With all 42 out, the registers' clock slew reached 85 ps at SS against the
  tree's 38 ps, with 16 more hold buffers and a spread of register arrivals
  of 51 ps against 33 (on B).
- With a leaf taken out only where its registers' slew stayed within the
  tree's, no setup or hold path through them got worse than the repair
  margins and no port reached them, 10 of 37 went. The spread rose from 26 to
  59 ps, the hold buffers from 123 to 130 and the port skew from 10 to 16 ps
  (on a tree like F2's), because the nets that took the registers over
  slowed every leaf left below them.
- Of the 8 buffers above the free leaves, 4 could go, since the others feed
  port registers, and the spread rose from 33 to 51 ps.
- With the register gates sized to ICGx5 so that they drive their registers,
  the tree had 243 buffers instead of 283 and 18 ps less latency. The builder
  then put 52 BUFx4 in front of gates and free subtrees to balance again, and
  the estimate without bench activity gave 0.08 mW more clock power.

The tree is therefore left as the builder makes it.

Not checked
===========

- No whole sign-off ran, so ``runs/signoff.csv`` still holds r11's figures and
  the record check would fail on hold slack and power until a whole run
  records F2's.
- The sign-off's equivalence, gate-level simulation and DRC checks did not
  run on this layout. The gates keep their function at the new size, and the
  added cells are buffers on clock nets.
- Hold into the macros rests on their typical-only views, which give the same
  50 ps at every corner.
- The feed point is found by the tree's levels, not by the netlist's names,
  but it was measured on this netlist only.
