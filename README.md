# Lesath-NLEC

Lesath-NLEC is the nonlinear echo canceller for one port of a quad-port
10GBASE-T PHY. For each of the four pairs it takes the FIR-cancelled receive
sample and the port's own transmit symbols, estimates the echo that the linear
FIR cannot model (a 512-entry pattern table and ten Volterra products of
symbol pairs), subtracts it and adapts by sign-error LMS. It is one flat
ASAP7 block with five SRAM macros, closed at SS (0.63 V, 100 C) in two speed
grades: at 1.0 GHz, and at a 0.9 ns core clock (1.11 GHz) in the fast grade.
A square derivative of the 1.0 GHz grade serves a chip that tiles its ports
two by two, and a derivative with a delay buffer of 512 symbol times
(`lesath_nlec_d512`) serves a PHY whose echo path is longer than 240 symbol
times.

<img src="runs/r24_revb_routed.png" width="400" alt="Routed revision B of the 1.0 GHz grade, run r24, attempt 3">

Revision B of the 1.0 GHz grade (`lesath_nlec_b`), the grade's hand-off, as
routed in run r24, attempt 3.

## Targets and results

| Target | Requirement or goal | Revision B, `lesath_nlec_b` (r24, attempt 3) | Fast grade, `lesath_nlec_fast` (release 1.4, r18, attempt 14) | Square, `lesath_nlec_square` (r22, attempt 3) | 512-symbol derivative, `lesath_nlec_d512` (r26, attempt 4) |
|---|---|---|---|---|---|
| Core clock at SS | 1.0 GHz, setup slack >= 0 | +22.5 ps | 0.9 ns: +32.5 ps | +37.7 ps | +18.9 ps |
| Setup at TT and FF, func | >= 0 | +243.2 ps, +307.0 ps | +159.2 ps, +214.2 ps | +250.3 ps, +310.8 ps | +215.4 ps, +290.0 ps |
| Hold at FF, TT and SS | >= 0 | +6.5, +13.3, +21.9 ps | +7.5, +12.9, +16.1 ps | +7.5, +12.2, +21.2 ps | +7.1, +13.0, +25.3 ps |
| Scan shift (both clocks 100 MHz), setup at SS, TT, FF and hold at FF | >= 0 | +708.6, +812.8, +867.1 ps, +6.5 ps | +634.6, +728.1, +777.0 ps, +7.5 ps (r25) | +733.8, +827.8, +876.9 ps, +7.5 ps | +715.8, +817.8, +870.4 ps, +7.1 ps |
| Power on the workload, TT (estimate) | 1.1: at most 55.0 mW | 51.5 mW | 57.22 mW (goal 61.0) | 52.0 mW | 54.0 mW |
| Power outside the macros, TT | 1.1: at most 16.5 mW | 15.86 mW | 19.37 mW (goal 19.5) | 16.37 mW | 15.91 mW |
| Of it registers, logic, clock tree, leakage | none | 5.67, 7.71, 2.48, 0.67 mW | 6.70, 9.95, 2.72, 0.74 mW (r25) | 5.89, 8.01, 2.47, 0.69 mW | 5.71, 7.74, 2.47, 0.67 mW |
| Macro power, Liberty plus the requirements' 15.0 mW (estimate) | none | 35.6 mW | 37.9 mW (r25) | 35.6 mW | 38.1 mW, with 17.5 mW for IR (the delay buffer counted at 3.5 mW) |
| Skew at the port registers, SS | sign-off's limit: 50 ps (clk_core) | 12.1 ps | 5.8 ps (limit 45 ps) | 10.0 ps | 10.6 ps |
| Clock insertion at the port registers, SS | none stated | 197.0 ps | 195.8 ps | 207.3 ps | 196.7 ps |
| Clock skew, clock slew at TT | sign-off's limit: 60 ps slew | 22.5 ps, 26.8 ps | 14.6 ps at SS, 34.2 ps (r25) | 17.1 ps, 25.9 ps | 20.4 ps, 25.9 ps |
| Residual latency | at most 4 cycles | 4 | 4 | 4 | 4 |
| Table update visible | from symbol n+5 | n+5 | n+5 | n+5 | n+5 |
| Weight update visible | by symbol n+8 | n+4 | n+4 | n+4 | n+4 |
| Peak and sustained throughput | 4.0 and 3.2 Gsymbol/s | 4.000, 3.200 | 4.444, 3.556 (goal 4.44 and 3.55) | 4.000, 3.200 | 4.000, 3.200 |
| SLVT share | at most 25% of cells | 7.74% | 24.37% | 12.03% | 6.13% |
| Static IR drop | at most 3% a rail | 2.38% | 2.55% | 2.43% | 2.38% |
| Outline | 2:1; die at most 11,595 um2 | 152.28 x 76.14 um, release 1.4's outline, pins and grid | 152.28 x 76.14 um, release 1.3's outline and pins | square, at most 108.0 um a side and 11,664 um2: 106.92 x 106.92 um | 2:1 within one site, at most 11,760 um2: 153.36 x 76.68 um (11,759.6 um2) |
| Utilization with scan flops at the floorplan | 54% +/- 0.5 | 54.27% | 54.41% (r19) | 54.13% | 53.92% |
| Signal layers | up to M7 | M2 to M7 | M2 to M7 (r25) | M2 to M7 | M2 to M7 |
| DRC | no class beyond a stock block's | 0 router markers | 0 router markers | 0 router markers | 0 router markers |
| Scan | full scan, 9 chains, flushed | 4,423 flops | 4,423 flops (r19) | 4,423 flops | 4,427 flops |
| Cells | about 50,000 planned; at most 64,000 | 29,526 synthesized, 33,014 placed | 33,284 placed with the spares (r17) | 29,526 synthesized, 32,660 placed | 29,528 synthesized, 33,119 placed |
| Cell area at the floorplan, routed | none | 4,582.6 um2, 4,773.4 um2 | 4,598.4 um2, 4,931.9 um2 (r25) | 4,582.6 um2, 4,817.1 um2 | 4,583.9 um2, 4,792.1 um2 |
| Routed utilization, with taps | none | 56.57% | 58.01% with the spares (r19) | 56.87% | 56.34% |
| Hold buffers (tree, global route, ECO) | none | 163 (127, 0, 36) | 191 (133, 10, 48) (r25) | 172 (139, 2, 31) | 157 (132, 0, 25) |
| Mutants caught, all and control | 85%, 70% | 100%, 95% | 100%, 95% (r25) | 100%, 95% | 100%, 95% |

Each column is a design handed off to chip integration. Revision B's column
is its recorded sign-off (run r24, attempt 3) against the 1.0 GHz grade's
goals, and the release run r25 reproduced it from a clean clone. The fast
grade's column is release 1.4's patched layout, signed off in run r18
(attempt 14) and reproduced in the release run r19. Its goals and bench
bars are its own: a 0.9 ns clock, power at most 61.0 mW and 19.5 mW outside
the macros (1.2's energy per symbol and 5% for faster cells), and 4.44 and
3.55 Gsymbol/s. Figures marked r25 come from the release run of 1.6,
which rebuilt the same layout to r23's DEF and signed it off with the
release bars (its sign-off report and `make signoff`'s reports). The square's column is its recorded sign-off (run r22, attempt 3)
against the 1.0 GHz grade's goals and its own outline goals. The 512-symbol
derivative's column is its recorded sign-off (run r26, attempt 4) against
the 1.0 GHz grade's goals and its own outline goals, with the delay buffer
counted at the tables' 3.5 mW for IR.

Bench figures come from the bench's own runs (for the fast grade, those its
sign-off recorded in run r18), the SLVT share from `scripts/vt_share.py`,
the hold buffers from `make hold_report` and the floorplan's cell area from
`make area_report`. The rest are the sign-off's figures. Figures that pass
through the macros rest on their typical-only abstract views and are
estimates. The [release notes](doc/release_notes.rst) hold the figures of
every earlier release, the cell area by class and the power by unit.

## Releases

Only the branch is kept, so each release is named by its commit.

| Version | Commit | Release run | Signed off | What changed |
|---|---|---|---|---|
| 1.0 | 0055d35 | [r09](runs/r09_release.rst) | yes | first release: closed at 1.0 GHz at SS, hold repaired at its cause, hand-off views for both modes |
| 1.1 | 35d9af7 | [r11](runs/r11_release.rst) | no: power outside the macros 16.64 mW (goal 16.5), utilization at the floorplan 56.20% (54 +/- 0.5) | power: clock gates on the macro ports, on the lanes' samples, pin and read registers and on SEL, product and sample slots, scan chains stitched by clock gate, power weighted in synthesis (run [r10](runs/r10_power.rst)) |
| 1.2 | 7b639e7 | [r14](runs/r14_release.rst) | no: power outside the macros 16.68 mW (goal 16.5) | area: synthesis at the highest effort without a power weight and with SLVT priced a tenth above its twins (run [r12](runs/r12_area.rst)); the macros' clock gates fed ahead of their registers (run [r13](runs/r13_macro_clocks.rst)); `make area_report`; the release run runs the floorplan check |
| 1.3, 1.0 GHz grade | f224554 | [r16](runs/r16_release.rst) | no: power outside the macros 16.68 mW (goal 16.5) | the layout of 1.2, rebuilt from the same checkout as the fast grade |
| 1.3, fast grade | f224554 | [r16](runs/r16_release.rst) | yes | a second speed grade at a 0.9 ns core clock in the same outline and pins: 1.2's netlist closed by the layout's threshold repair (run [r15](runs/r15_fast_closure.rst)); `make signoff GRADE=fast`, `make closure_map` |
| 1.4 base, 1.0 GHz grade | bf529cb | [r17](runs/r17_eco_base.rst), rebuilt in r19 | no: power outside the macros 16.78 mW (goal 16.5) | release 1.3's RTL with 608 spare cells and 32 tie cells in the base layers; the timing ECO on the flow's own extraction |
| 1.4 base, fast grade | bf529cb | r17, rebuilt in r19 | yes (SIGNOFF PASS, recorded) | as the 1.0 GHz grade's base, with the ECO holding SLVT under 24.5% |
| 1.4, 1.0 GHz grade | e37bfbb | [r19](runs/r19_release.rst), of [r18](runs/r18_patch.rst)'s attempt 14 | no: power outside the macros 16.86 mW (goal 16.5) | CLIP at 0x0005 and the revision in INFO, made by a metal-only patch on 208 spares (`make patch`), joined to the base's cones on branches with slack |
| 1.4, fast grade | e37bfbb | r19, of r18's attempt 14 | yes (SIGNOFF PASS with `--release`, recorded) | the same change on the fast grade's base, on 208 spares (`make GRADE=fast patch`) |
| 1.5, square derivative | f663898 | [r23](runs/r23_release.rst), of [r22](runs/r22_square_closure.rst)'s attempt 3 | yes (SIGNOFF PASS with `--release`, recorded) | `lesath_nlec_square`: release 1.4's RTL synthesized and laid out anew at 1.0 GHz in a square outline of 106.92 um (`make OUTLINE=square`), power recovery after the tree |
| 1.5, 2:1 grades | f663898 | r23 | as release 1.4: the fast grade yes (SIGNOFF PASS with `--release`), the 1.0 GHz grade no (power outside the macros 16.86 mW, goal 16.5) | release 1.4's layouts, rebuilt in r23 to r19's DEFs |
| 1.6, revision B of the 1.0 GHz grade | fe5b10f | [r25](runs/r25_release.rst), of [r24](runs/r24_revb_closure.rst)'s attempt 3 | yes (SIGNOFF PASS with `--release`, recorded) | `lesath_nlec_b`: release 1.4's RTL synthesized and laid out anew in the frozen 2:1 outline and pins with a power recovery after the tree, 15.86 mW outside the macros; the 1.0 GHz grade's hand-off |
| 1.6, release 1.4's layouts and the square | fe5b10f | r25 | as in r23: the fast grade and the square yes (SIGNOFF PASS with `--release`), release 1.4's 1.0 GHz layout no (16.86 mW, goal 16.5) | rebuilt to r23's DEFs; `make signoff` runs its reports after a failing sign-off |
| 1.7, 512-symbol derivative | 319a8e2 | [r27](runs/r27_release.rst), of [r26](runs/r26_d512_closure.rst)'s attempt 4 | yes (SIGNOFF PASS with `--release`, recorded) | `lesath_nlec_d512`: `rtl/` with `DELAY_SYMBOLS` = 512 (bulk delay 16 to 496, INFO[8] = 1), the delay buffer on a `fakeregfile_128x64`, laid out anew at 1.0 GHz in a 2:1 outline of 153.36 x 76.68 um with revision B's flow (`make DELAY=512`), 15.91 mW outside the macros |
| 1.7, released layouts | 319a8e2 | r27 | as in r25: revision B, the fast grade and the square yes (SIGNOFF PASS with `--release`), release 1.4's 1.0 GHz layout no (16.86 mW, goal 16.5) | rebuilt to r25's DEFs from `rtl/` at its default, whose netlists are byte for byte release 1.6's; the short README and the release notes |

## Closed and open

Release 1.7 adds `lesath_nlec_d512`, signed off with the release bars from
a clean checkout (run r27): +18.9 ps of setup at SS, +7.1 ps of hold at FF
and 15.91 mW outside the macros against 16.5 mW, with every macro clocked
ahead of its registers. At the default the RTL is release 1.6's design, by
byte-equal netlists and a proof in CI, and every released layout rebuilt to
its released DEF with its released verdict. Software for the derivative
must read INFO[8] before it writes BULK_DELAY (see the integration notes).
Release 1.6 closed the 1.0 GHz grade's power goal with revision B. The
[release notes](doc/release_notes.rst) list what each release closed.

Open:

- Release 1.4's 1.0 GHz layout misses the goal on the power outside the
  macros (16.86 mW against 16.5 mW), which stays in `signoff/pending`
  because `make signoff` still builds and judges that layout. Revision B
  replaces it as the grade's hand-off.
- The [known weaknesses](doc/release_notes.rst#known-weaknesses) include
  the checks that the sign-off cannot settle and what stands in for them:
  CLIP's priority over a clearing write, which only the own proof and
  `make sim` check, mutant 100, on which the sign-off's own proof runs out
  of time, the DRC deck's run on 36 of the die's 128 windows, and power
  figures without glitches.

## Building

The project needs the installed `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, and the tools in `tools/`, whose
[notes](tools/README.rst) give their versions and say which tool runs each
step. The hand-off check and the square's GDS renaming need a Python with
the klayout module, named by `$PYTHON_EXE` (`python3` if unset).

All layouts share the RTL in `rtl/` and the pins' names, edges and order,
but each grade and release has a netlist and layout of its own. The
released designs elaborate the RTL's default delay buffer of 256 symbol
times; `lesath_nlec_d512` sets the define `NLEC_DELAY_512` for 512. The hand-off designs are built
as follows.

| Grade | Hand-off layout | Cell name, outline | Build |
|---|---|---|---|
| 1.0 GHz | revision B of release 1.6 (`lesath_nlec_b`), which replaces release 1.4's patched layout | `lesath_nlec`, 2:1 | `make REVISION=b signoff`, views in `build/revb/lesath_nlec_rev_b` |
| 0.9 ns (fast) | release 1.4's patched layout | `lesath_nlec`, 2:1 | `make GRADE=fast signoff`, views in `build/fast/handoff` |
| 1.0 GHz, square | release 1.5's square derivative | `lesath_nlec_square`, square | `make OUTLINE=square signoff`, views in `build/square/handoff` |
| 1.0 GHz, 512-symbol delay buffer | release 1.7's derivative | `lesath_nlec_d512`, 2:1 of its own | `make DELAY=512 signoff`, views in `build/d512/handoff` |

Release 1.4's 1.0 GHz layout (`make signoff`, views in `build/handoff`)
stays buildable and carries the same cell name and LEF as revision B. The
integration notes give a checksum of every view of both.

| Command | What it does |
|---|---|
| `make ci` | the test command, which CI runs through `.ci/run`: bench, coverage and mutants on the RTL; synthesis, floorplan and placement; the floorplan check; equivalence of the placed netlist with the RTL; the early sign-off of the placed block; the own checks on bad inputs; then, side by side, the fast grade's bench at 0.9 ns, its placement, floorplan check and early sign-off, revision B's synthesis, placement, floorplan check, outline comparison with release 1.4's placement and its fault, equivalence with `rtl/` and early sign-off, the square derivative's synthesis, placement, floorplan check and its fault on the 2:1 floorplan, equivalence with `rtl/` and early sign-off, and the 512-symbol derivative's bench at 512, synthesis, placement, floorplan check, equivalence with `rtl/` at 512 and early sign-off, with the proof of the default RTL against release 1.6's before them; the square's equivalence fault on the 2:1 base's netlist is left to `make signoff OUTLINE=square` (own checks), to keep CI near 20 minutes |
| `STEP=base` | with any target below: release 1.4's base, release 1.3's RTL and testbench (`base/`) laid out with the spare cells and signed off as `lesath_nlec_base` or `lesath_nlec_fast_base`; the default, `STEP=patch`, is release 1.4, the base's layout patched to the RTL in `rtl/` |
| `make patch` | the metal-only patch: the new RTL's synthesis, the changed registers, the patch mapped onto the base's free spares, joined to the base's cones on branches with slack, connected and routed on the base's routed database (`scripts/eco`, `flow/patch_slack.tcl`, `flow/patch.tcl`) |
| `make extraction_delta` | setup and hold at the worst ends on the flow's extraction against the sign-off's parasitics of the same layout, which sets the ECO's hold margin |
| `REVISION=b` | with any target below: revision B of the 1.0 GHz grade in `build/revb`, release 1.4's RTL laid out anew in the 2:1 outline and pins with a power recovery after the tree, signed off as `lesath_nlec_b`; no step and no patch; `make outline_compare` compares its die, rows, macros, pins and grid with release 1.4's DEF, `make eco_changes` counts what the ECO after routing changed, and `make handoff_checksums` writes the checksum table of both 1.0 GHz hand-offs, which `make handoff_checksums_check` compares |
| `make estimate_delta` | setup at the worst register ends on placement estimates of the tree's database against the sign-off's parasitics of the finished layout, which sets revision B's power recovery margin |
| `OUTLINE=square` | with any target below: the square derivative in `build/square`, release 1.4's RTL laid out anew at 1.0 GHz and signed off as `lesath_nlec_square`; no step and no patch; its floorplan check is `make square_layout_check` (`square_outline_fault` runs it on the 2:1 floorplan), `make placement_figures` gives a placement's slack, trial route and pictures, and `make equivalence_base_fault` runs its proof on the 2:1 base's netlist |
| `DELAY=512` | with any target below: the derivative `lesath_nlec_d512` in `build/d512`, `rtl/` with a delay buffer of 512 symbol times (the define `NLEC_DELAY_512`) laid out anew at 1.0 GHz in a 2:1 outline of its own with revision B's flow, signed off as `lesath_nlec_d512`; no step and no patch; its floorplan check is `make d512_layout_check` (`d512_outline_fault` runs it on revision B's floorplan), `make placement_figures` gives a placement's slack, west-edge reaches, trial route and pictures, and `make pin_table` writes its own pin table |
| `make release_equivalence` | the proof that `rtl/` at its default equals release 1.6's RTL at every port, rebuilt from `rtl/` by a reverse patch and checked by hash; `make release_equivalence_fault` sees it fail on a BULK_DELAY reset fault |
| `make depth_mutants` | the bench runs on two hand-made mutants, INFO[8] inverted and the delay line's write position's top bit stuck, at both depths; each must be caught, and the unpatched runs must pass |
| `GRADE=fast` | with any target below: the fast grade at a 0.9 ns core clock, in `build/fast`, signed off as `lesath_nlec_fast` (the default, `GRADE=base`, is the 1.0 GHz grade in `build`) |
| `make model`, `make sim` | the reference model through the linter; every bench run in the simulator, with the CLIP check bound into the mailbox |
| `make synth`, `make floorplan`, `make place` | one stage each, redone when its inputs' content changes |
| `make cts route final gds` | clock tree to GDS; `make eco` adds the scripted ECO stage |
| `make handoff` | the hand-off views, their check and the comparison of the committed pin table with one regenerated from them; `make pin_table` rewrites the grade's table of the integration notes; the fast grade also compares its LEF's pins with the 1.0 GHz grade's, which must be built first |
| `make signoff` | everything to GDS, the ECO, the hand-off views, the floorplan check, the own checks (proofs included) and the whole sign-off, then `hold_report`, `hold_account`, `gate_timing`, `power_report`, `area_report` and `closure_map` (and revision B's `eco_changes`), also after a failing sign-off, whose failure it then returns |
| `make hold_report`, `make hold_causes`, `make hold_account` | hold buffers by stage and endpoint class; the tree's hold misses without them at each corner; the hold slack at their ends on sign-off's parasitics |
| `make gate_timing`, `make power_report` | each clock gate's clock arrival and enable slack, and each macro's clock arrival against its gate and registers, at SS and FF on sign-off's parasitics; the sign-off's workload power by unit |
| `make area_report` | the standard-cell area by class and by unit at the floorplan and after routing, with the utilization as the floorplan check counts it; `AREA_FLOORPLAN` and `AREA_ROUTED` name the DEFs of an older layout, and `make database_def DATABASE=... DATABASE_DEF=...` writes the DEF of a layout kept only as a database |
| `make closure_map` | the worst setup and hold path to every endpoint near zero at SS and FF in both modes on sign-off's parasitics, by path class and unit, with cell and net delay; `CLOSURE_DATABASE` and `CLOSURE_SPEF_DIR` name another layout; `make closure_map_fault` shows it failing on bad reports |
| `make proofs` | equivalence proofs of the mutants that no bench can catch; `make proofs_fault` shows the harness failing on a mutant that the bench catches |
| `make clip_priority` | the proof that a full-scale residual keeps its CLIP flag against a clearing write at the same edge; `make clip_priority_fault` shows it and the bound check of `make sim` failing on a mailbox in which the clear wins |
| `make spare_picture` | the patched layout with its used spares marked (`make spare_picture_fault` shows it failing on three bad lists) |

`build/` holds every result and is never committed. The fast grade's
results are in `build/fast`, the square's in `build/square`, revision B's
in `build/revb` and the 512-symbol derivative's in `build/d512`.

## Documents

- The [specification](doc/spec.rst) covers the pipeline, memories, scan, sizes, floorplan and clocking, speed grades, spares, the square derivative, revision B and the 512-symbol derivative.
- The [interface description](doc/interface.rst) gives everything seen at the ports and registers, with the outcome wherever two requests meet.
- The [plan review](doc/design_review.rst) lists each fault with its fix and covering run.
- The [integration notes](doc/integration.rst) describe the hand-off views and what the timing models contain, the two speed grades, the pin tables, clocks, resets, scan and the SRAM power statement, the square derivative, the 512-symbol derivative with its software rule, and revision B with the checksums of both 1.0 GHz hand-offs.
- The [release notes](doc/release_notes.rst) give each release's changes, figures and pictures, and the known weaknesses.
- The [runs](runs/README.rst) folder holds the table of runs, a record of each run that decided something, the layout pictures, and `signoff.csv` with the recorded sign-off figures.
