=====================
r11: release run, 1.1
=====================

The release run started from a clean clone of commit 35d9af7, with an empty
build folder and an empty HOME. ``make signoff`` built everything from
synthesis to GDS, ran the ECO stage, wrote and checked the hand-off views,
ran the own checks (the mutant proofs among them) and the whole sign-off,
and then reported the hold buffers, the hold slack at their ends, the clock
gates' timing and the power by unit. ``signoff run signoff/lesath_nlec.toml
--release`` then ran on the same build, with an output folder of its own.

Both took 28 minutes together. ``make signoff`` reproduced every recorded
figure of the pre-release sign-off exactly (record 24 of 24).

.. code-block:: text

   make signoff:
   PASS rtl, lef, lib func SS/TT/FF, lib shift SS/TT/FF, corner order func/shift, verilog
   PASS pin table: 25 rows for 188 pins agree with the hand-off
   FAIL lef: LEF missing_pin.lef: 1 port(s) missing, first ['fir_rx_sample[17]']        (bad input)
   FAIL lib shift SS: Liberty lesath_nlec_shift_SS.lib: scan_in[3] lacks hold_rising, setup_rising against clk_core        (bad input)
   FAIL pin table: doc/pin_table.rst disagrees with the hand-off at ffe_res[5], ...        (bad input)
   VT SHARE PASS: SLVT 7.43% of cells, cap 25%
   SCAN FLUSH PASS: 9 chains of 541 541 540 541 541 540 541 540 94 flops
   XCHECK PASS: RTL and final netlist, resets core ring both
   Proofs: mutants 100 change no output
   Mutant proof on a bad input: failed as it must
   OPEN  goals        7 of 8 items passed, 0 s
           fail power_outside_macros_mw: 16.641 (at most 16.5) [open: ...]
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN lesath_nlec (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run --release:
   FAIL  goals        7 of 8 items passed, 0 s
           fail power_outside_macros_mw: 16.641 (at most 16.5) [open: ...]
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL lesath_nlec (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The one open item is the goal on the power outside the macros, listed in
``signoff/pending`` (``runs/r10_power.rst`` gives the attempts and what
limits it). The release bars allow nothing open, so the release check fails
on that item alone, and release 1.1 is not signed off. The checks that do
not apply have nothing to judge here: nothing is frozen against a start
database, the kit has no antenna rules, no committed view is rebuilt and
compared, the block holds no hardened block of its own, and no project fault
is listed.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (1.0)
     - r11 (1.1)
   * - setup slack at SS, TT and FF, func
     - +35.2, +291.9, +338.5 ps
     - +34.4, +262.1, +319.7 ps
   * - setup slack at SS, TT and FF, shift
     - +783.6, +858.0, +897.0 ps
     - +742.9, +832.9, +881.2 ps
   * - hold slack at FF, TT and SS, both modes
     - +4.4, +8.8, +13.4 ps
     - +3.4, +10.3, +12.7 ps
   * - hold buffers (tree, global route, ECO)
     - 247 (172, 10, 65)
     - 331 (296, 13, 22)
   * - synthesized cells, placed cells, cell area
     - 30,569, 32,505, 4,746.0 um2
     - 32,003, 34,337, 5,000.0 um2
   * - flops, clock gates
     - 4,343, 72
     - 4,419, 125
   * - utilization, routed
     - 56.32%
     - 58.64%
   * - power on the workload at TT (estimate)
     - 61.48 mW
     - 52.28 mW
   * - of it in the macros, Liberty plus the requirements' 15.0 mW (estimate)
     - 42.62 mW
     - 35.63 mW
   * - outside the macros
     - 18.86 mW
     - 16.64 mW
   * - registers, logic, clock tree and leakage (sign-off's split)
     - 7.55, 8.55, 2.76, 0.68 mW
     - 5.74, 8.60, 2.30, 0.68 mW
   * - static IR drop (estimate)
     - 2.73%
     - 2.40%
   * - SLVT share
     - 8.81%
     - 7.43%
   * - clock latency, skew and port skew at SS, clock slew at TT
     - 176.6, 25.5, 10.8, 32.7 ps
     - 196.0, 25.5, 10.4, 27.7 ps
   * - router markers, judged deck markers
     - 0, 0
     - 0, 0
   * - mutants caught, all and control
     - 100%, 95%
     - 100%, 95% (19 of 20 control caught, 2 more proved equivalent)

Worst paths
===========

The five worst setup endpoints at SS in ``func`` all lie in the X1 weight
multiply, from a weight register to the top bits of ``weighted_x2`` in
lanes 0 and 3. The X2 adder tree follows within a few picoseconds.

.. list-table:: Setup at SS, func
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
     - Unit
   * - +34.4
     - ``u_lane[3].u_pair.u_volterra.product[1].weight[4]``
     - ``u_lane[3].u_pair.u_volterra.weighted_x2[1][20]``
     - X1 multiply
   * - +34.9
     - ``u_lane[0].u_pair.u_volterra.product[7].weight[3]``
     - ``u_lane[0].u_pair.u_volterra.weighted_x2[7][20]``
     - X1 multiply
   * - +36.6
     - ``u_lane[0].u_pair.u_volterra.product[0].weight[2]``
     - ``u_lane[0].u_pair.u_volterra.weighted_x2[0][21]``
     - X1 multiply
   * - +37.6
     - ``u_lane[0].u_pair.u_volterra.product[2].weight[10]``
     - ``u_lane[0].u_pair.u_volterra.weighted_x2[2][21]``
     - X1 multiply
   * - +38.7
     - ``u_lane[3].u_pair.u_volterra.product[1].weight[4]``
     - ``u_lane[3].u_pair.u_volterra.weighted_x2[1][21]``
     - X1 multiply

In ``shift`` the worst path is the mailbox crossing from
``u_ring.mb_addr[10]`` to ``u_mailbox.addr[10]`` at +742.9 ps under its 1 ns
bound.

Hold at FF is limited by the table macros, whose clocks come 35 to 48 ps
after their registers at SS behind their clock gates (``runs/r10_power.rst``,
Timing of the gates):

.. list-table:: Hold at FF, func
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
     - Unit
   * - +3.4
     - ``u_lane[3].u_pair.u_table.write_entry[0]``
     - ``u_lane[3].u_pair.u_table.u_ram.u_macro``
     - table write port
   * - +3.6
     - ``u_lane[2].u_pair.u_table.write_entry[11]``
     - ``u_lane[2].u_pair.u_table.u_ram.u_macro``
     - table write port
   * - +4.1
     - ``u_lane[2].u_pair.u_table.write_entry[6]``
     - ``u_lane[2].u_pair.u_table.u_ram.u_macro``
     - table write port
   * - +4.2
     - ``scan_in[6]``
     - ``u_lane[2].u_pair.u_estimate.table_negative``
     - scan input of chain 6
   * - +4.3
     - ``u_delay.jump_pos[6]``
     - ``u_delay.u_ram.u_macro``
     - delay buffer read address

These lines come from the sign-off's timing reports of the release run
(``timing/func/SS/setup.rpt``, ``timing/shift/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``), which list a few paths for each path group.

Not checked
===========

- The hold slack at FF (+3.4 ps) is under the ECO's 5 ps margin, which the
  ECO reads on its own extraction.
- The activity of the power check comes from a run without cell delays.
- Nothing here times the chip's top with the block's views.
- The floorplan check of ``make ci`` is not part of ``make signoff``. Run on
  the release commit it fails, because the utilization with scan flops at
  the floorplan is 56.20% against the 54% +/- 0.5 at which the frozen outline
  was sized. Commit 14867f1 lists the item in ``signoff/pending`` and lets the
  check report it as open; the layout is the same.
