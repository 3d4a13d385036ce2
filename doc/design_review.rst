============
Plan review
============

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. The table keeps every fault that
could be shown with a failing case, the fix that went into the specification,
and the bench run or flow run that shows it fixed. A second reading of the
plan against the requirements gave DR-7 to DR-11, a reading of the
square derivative's plan gave DR-17 to DR-21, and a reading of the
512-symbol derivative's plan gave DR-26 to DR-29.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the weight and table-write gates opened only by an update, a mailbox write after reset (adaptation off) reaches a flop with no clock edge and is lost, and gated flops never see reset, so a stale forwarding entry gives the first update after reset a non-zero base.
     - high
     - Gates open for an update, for a mailbox write to their group, and during reset and the sweep. Reset and the sweep clear the forwarding history.
     - bench runs ``mailbox`` (weight and table writes with adaptation off) and ``core_reset`` (reset in mid-traffic, then a repeated pattern)
   * - DR-2
     - At four valids in five, carried products gated on U0 valid skip a shift at each bubble, so sample 5 updates with the bubble's products and every later sample with its predecessor's.
     - high
     - The X0 products are not gated; carried products and signs advance with their own stage's valid; each sample carries its own enables from X0.
     - bench runs ``workload`` (bit-exact at four in five) and ``modes`` (adaptation toggled in mid-traffic)
   * - DR-3
     - The core acknowledges and is reset before the ring side sees it; after reset the still-high request is performed again. Or the ring side is reset while the core waits for a table slot, and the core writes address 0 with data 0.
     - high
     - Synchronized core-ready; while low, MB_CMD is refused and a pending request withdrawn. The core captures the payload when it sees the request rise, and after reset ignores it until seen low. A captured access completes after a ring reset and is not reported.
     - bench runs ``core_reset`` and ``ring_reset`` (each reset alone in mid-access, an access in the first cycle after each)
   * - DR-4
     - Sample t-5 writes entry 0x1F0 while sample t reads entry 0x1F1 of the same word on the same edge; the macro gives unknown data for the written group and forwarding held only that group.
     - medium
     - The project's macro model returns unknown data for the written group only; the written entry is always forwarded from history.
     - bench runs ``mailbox`` (a read of each other entry of the word being written) and ``workload``
   * - DR-5
     - Transfers refused only while reset is low, so symbols and the 64-word clearing of the delay buffer share one write port, and a mailbox table write early in the sweep is zeroed afterwards.
     - medium
     - Until edge R+130 the ``fir_`` port takes no transfer, ``ffe_res_valid`` stays low, lanes stay disabled and MB_CMD is refused as not ready.
     - bench run ``core_reset`` (traffic and a mailbox command from the first cycle after reset)
   * - DR-6
     - Setup uncertainty written as 30 ps for every clock and mode; ``clk_ring`` needs 240 ps and every clock in ``shift`` 300 ps.
     - medium
     - 3% of each clock's period in each mode, hold 8 ps, as the limits state.
     - sign-off check ``sdc`` in both modes (CI, early run)
   * - DR-7
     - A ring reset ends in the middle of a long frame for another port; the node takes a payload byte as the hop count and may execute the rest as a write here.
     - high
     - A frame starts only on a low-to-high change of the frame bit; the remainder of a frame in progress at the end of reset is neither executed nor forwarded.
     - bench run ``ring_reset``
   * - DR-8
     - A disabled lane with adaptation on keeps adapting with no estimate subtracted, so its entries run to saturation while software changes D.
     - medium
     - An update needs the sample's lane enable as well as its adaptation enable.
     - bench run ``modes`` (lane disabled with adaptation on, then re-enabled)
   * - DR-9
     - A second mailbox command while one is pending has no defined outcome; the host sees it forwarded and assumes it was written.
     - medium
     - Writes to MB_CMD, MB_ADDR and MB_WDATA while a request or its acknowledge is high are refused with the busy code and change nothing.
     - bench run ``mailbox``
   * - DR-10
     - A core reset just after a read completes clears the read data before the ring side has sampled it, and the cleared value is reported as good.
     - medium
     - The core's read-data and result registers have no reset and change only when an access completes.
     - bench run ``core_reset``
   * - DR-11
     - After a change of D with traffic idle, the window still holds symbols from the old delay, and the next samples use them.
     - medium
     - An accepted BULK_DELAY write reloads the window at the new delay before the access completes.
     - bench run ``modes`` (D changed with traffic idle, then a sample with no symbol between)
   * - DR-12
     - Every spare, flops included, is created dont_touch after global placement; the clock tree step then stops with ODB-0370 on every base build.
     - high
     - Only the spare gates, tie cells and tie nets are dont_touch. The spare flops are left free, with clock, data, scan input and scan enable tied.
     - base layouts of both grades built through the clock tree, routing and sign-off (runs r17 and r18)
   * - DR-13
     - Spare flops on no chain stop the stitcher (a flop whose clock comes from no clock port), and fail the floorplan check and the scan flush, so CI fails on every landing.
     - high
     - Spares carry the prefix ``spare_``. The stitcher, the floorplan check and the scan flush skip them, check that each is tied off and report their number. The scan flush takes the spares that a patch put to use as functional flops.
     - ``make own_check_faults`` and ``own_check_faults_scripts``: each check fails on a spare input left open and on a chain flop given the prefix
   * - DR-14
     - The timing ECO read the sign-off's parasitics only when a sign-off run of the same DEF lay in the build folder, so a working folder and a clean checkout built different base layouts, and a patch can't read the parasitics of a layout that does not exist yet.
     - high
     - The timing ECO and the patch stage time the flow's own extraction. The ECO's hold margin is 8 ps, the 5 ps allowance plus the largest difference to the sign-off's extraction measured at the 50 worst ends of both grades (``make extraction_delta``).
     - release run from a clean checkout compared with the working runs (run r19)
   * - DR-15
     - CLIP and the revision change the mailbox's read data register, whose multiplexer closed at 0.9 ns only by threshold swaps. A patch gate after its last gate adds delay that a metal-only change can't win back by resizing.
     - high
     - The patch joins each changed register's cone at a cut: a base gate's input on a branch whose slack on the flow's extraction beats the data pin's by 40 ps, driven by a new function that the SAT solver proves gives every register behind it its new next state. The read data takes CLIP and the revision one to three gates before its data pin, and its late path gains no gate. A register with no cut meets the patch in two spares next to it; paths that still miss get loads split off behind spare buffers.
     - setup at SS of both grades' patched layouts in their sign-off (run r18, attempt 14: fast grade +32.5 ps)
   * - DR-16
     - A clear-on-read CLIP loses its flags when a ring reset drops the result of a read that the core has captured.
     - high
     - CLIP is write-one-to-clear, so a read has no side effect, and a full-scale residual at the edge of a clearing write keeps its flag.
     - bench runs ``ring_reset`` (ring reset in a CLIP read and in a clearing write). The priority is proved on the mailbox alone from any state by ``make clip_priority``, whose cover reaches a full-scale residual at the edge of a clearing write five cycles after a reset. In ``make sim`` the check ``nlec_mailbox_clip_check`` is bound into the mailbox, holds each flag to its next state and counts such edges, 6 in each ``mailbox`` run (5 at 0.9 ns) and none in the other runs. ``make clip_priority_fault`` shows the proof and the ``mailbox`` run with the check failing on a mailbox in which the clear wins. The bench runs alone do not cover the priority. In the sign-off's simulator no clearing write landed at the edge that the bench can bound, and a mailbox in which the clear wins passes all twelve runs. Under ``make sim``, whose random draw differs, the ``mailbox +seed=2`` run lands one write at its bound and fails on that mailbox even without the check. The sign-off's bench may not reach inside the design, so it can't hold the check. The square derivative's configuration runs the bench with the check as an extra bench in its two ``mailbox`` runs, so its coverage and mutants see it (run r22, 6 such edges a run).
   * - DR-17
     - The square's outline figures could not all be met together: with the 2:1 block's 2.16 um east and west margins a square die of a core at 54% is over the die area goal at every row count.
     - high
     - Die and core both square with margins of 1.08 um on every side, the row count fixed from release 1.4's netlist: 388 rows, a core of 104.76 um and a die of 106.92 um (11,432 um2), 54.13% at the floorplan.
     - floorplan log and ``make OUTLINE=square square_layout_check`` (runs r21 and r22); no router marker at the east and west pins in the routed square (run r22)
   * - DR-18
     - No check could tell a square from the 2:1 outline, so a derivative built from a copied configuration would have been signed off at 152.28 x 76.14 um.
     - high
     - The square's limits bound width, height and their difference. Its floorplan check reads its figures from ``flow/square/outline.json`` (1:1 die and core within one site, 388 rows, tables that may face west).
     - ``make OUTLINE=square square_outline_fault``: the square's check fails on the released 2:1 floorplan on the die, the core and the row count, and passes on its own (runs r22 and r23)
   * - DR-19
     - Editing the released floorplan, spare grid and check scripts for the square would change the content stamps of both grades' base and patch, and the released layouts would no longer be what a checkout builds.
     - high
     - The square's outline, macro places, pins, grid, spares and check figures are files of their own under ``flow/square``, chosen by ``OUTLINE=square`` with its own build folder. The released flow files are not edited; make's overrides in ``flow/square/square.mk`` point the stages at the square's files.
     - release run from a clean checkout: both grades' base and patched DEFs of release 1.4 rebuilt to the bytes of run r19, with r19's verdicts (run r23)
   * - DR-20
     - A derivative added as another grade would have laid out release 1.3's base and patched it on spares, and every check would still have passed.
     - high
     - The square synthesizes ``rtl/`` and lays that out, with no step, patch or ``[frozen]`` table. Its placed netlist is proved against ``rtl/``.
     - ``make OUTLINE=square equivalence`` proves the square's placed netlist equal to ``rtl/``; ``make OUTLINE=square equivalence_base_fault`` gives the same proof the 2:1 base's placed netlist and ends without a proof; the floorplan check finds every spare of the square unused and tied off (run r22, the release run r23 and its CI runs)
   * - DR-21
     - Both outlines' views were named after the top module, so a merged library would hold two ``lesath_nlec`` abstracts of different sizes, and the square's hand-off would compare against the 2:1 pin table.
     - medium
     - The square's views carry the cell name ``lesath_nlec_square`` and the LEF has the die's size. Its pin table in the integration notes is its own.
     - ``make OUTLINE=square handoff handoff_check_fault`` (runs r22 and r23)
   * - DR-22
     - The power recovery's margin was to come from ``make extraction_delta``, which needs a routed database and its sign-off, so a clean checkout could only read it from an earlier build, and its figure (3.4 to 6.6 ps, run r17) compares routed extractions and is under the ECO's own setup margin of 10 ps.
     - high
     - A fixed margin of 20 ps in ``flow/revb/config.mk``: the ECO's 10 ps plus 9.63 ps, the most by which the placement estimate of the tree's database read a worst functional register end above the sign-off's parasitics of the finished layout (``make estimate_delta`` on release 1.4's 1.0 GHz grade; the square read its worst ends 4.6 ps better at sign-off). No stage reads a margin or a figure from a build. The ECO's changes are counted by ``make REVISION=b eco_changes``.
     - run r24 (the derivation, and the ECO's count: 36 hold buffers, 16 cells sized up, no threshold lowered); the release run r25 rebuilt revision B's DEF from a clean checkout to the working folder's bytes
   * - DR-23
     - The expected power outside the macros, 16.44 to 16.52 mW, lay inside the 0.19 mW seen between two like trials, and a miss had no pending row and no stated hand-off.
     - high
     - Revision B saves beyond the square's recovery: the sizing recovery without the threshold pass that the router took back whole, a threshold recovery by slack of its own, and no repair at global route, whose estimate undid 3,400 of the recovered cells. The README names the 1.0 GHz grade's hand-off per release.
     - run r24 (attempts 1 to 3) and the release run r25's sign-off of ``lesath_nlec_b``
   * - DR-24
     - Revision B keeps the cell name, the LEF and the revision field of release 1.4's 1.0 GHz grade, so nothing told their views apart.
     - high
     - Revision B's views sit in ``build/revb/lesath_nlec_rev_b``, and the integration notes list a checksum of every hand-off view of both layouts, written by ``make REVISION=b handoff_checksums``.
     - ``make REVISION=b handoff_checksums_check`` on both hand-offs and ``handoff_checksums_fault``, which fails on release 1.4's views with revision B's SS model and on revision B's with release 1.4's GDS (release run r25)
   * - DR-25
     - The plan gave about 0.3 points of utilization headroom for the cells that the recovery and hold repair add, but the check judges the floorplan DEF, written before either step, and the figure is 54.27%.
     - medium
     - The headroom of 0.23 points bounds the synthesized netlist; cells added later show in the routed utilization of ``make area_report``.
     - ``make REVISION=b layout_check``: 54.27% at the floorplan (runs r24 and r25)
   * - DR-26
     - A parameter that chose the delay RAM by a generate block would have put it in a scope of its own, so every released layout's ``u_delay/u_ram`` would have been renamed while the equivalence proofs still passed.
     - high
     - ``DELAY_SYMBOLS`` sets widths, the range and INFO[8]. The define ``NLEC_DELAY_512`` chooses the wrapper with no new scope, and the default netlist is compared with release 1.6's before any layout.
     - the default's synthesized netlist is byte for byte release 1.6's, so every instance name is too (run r26); ``make release_equivalence`` in CI; the release run r27 rebuilt every released layout to run r25's DEFs
   * - DR-27
     - Every level ran the one bench, so a 256-deep netlist would have met a 512-deep model, or the derivative's checks would have elaborated 256 against a 512-deep layout.
     - high
     - Each level names its depth once: ``design_d512.json`` sets the define for the design and the bench, and the Makefile's ``RTL_DEFINES`` for synthesis, the equivalence proofs, the simulator and the formal proofs. The bench takes the depth from the define, checks INFO[8] and runs that depth's tests. The released levels run release 1.6's stimulus, traced pin for pin.
     - the bench of every level and ``make depth_mutants``, which catches INFO[8] inverted and the write position's top bit stuck at both depths (run r26, release run r27)
   * - DR-28
     - A driver for the derivative that writes 300 to BULK_DELAY on a released block gets 44, accepted with good status, and the window sits 256 symbol times too close.
     - medium
     - INFO[8] reads 0 at 256 and 1 at 512. The interface description and the integration notes say that software reads it before writing BULK_DELAY and never relies on a refusal for a value wider than the register.
     - the bench's INFO[8] check at both depths and its mutant in ``make depth_mutants`` (run r26)
   * - DR-29
     - The plan reused revision B's flow without an expected power figure or an outcome for a miss.
     - medium
     - Expected 15.9 to 16.0 mW outside the macros, from revision B's 15.86 mW and a slightly larger core. A miss goes to ``signoff/pending`` with its figure and three attempts.
     - the derivative's sign-off, 15.91 mW outside the macros, with power by unit against revision B's (run r26, release run r27)
