# Lesath-NLEC

Lesath-NLEC is the nonlinear echo canceller for one port of a quad-port
10GBASE-T PHY. For each of the four pairs it takes the FIR-cancelled receive
sample and the port's own transmit symbols, estimates the echo that the linear
FIR cannot model (a 512-entry pattern table and ten Volterra products of
symbol pairs), subtracts it and adapts by sign-error LMS. It is one flat
ASAP7 block with five SRAM macros, closed at 1.0 GHz at SS (0.63 V, 100 C).

![Routed block, run r11](runs/r11_routed.png)

## Releases

Only the branch is kept, so each release is named by its commit.

| Version | Commit | Release run | What changed |
|---|---|---|---|
| 1.0 | 0055d35 | r09 (`runs/r09_release.rst`) | first release: closed at 1.0 GHz at SS, hold repaired at its cause, hand-off views for both modes |
| 1.1 | 35d9af7 | r11 (`runs/r11_release.rst`) | power: clock gates on the macro ports, on the lanes' samples, pin and read registers and on SEL, product and sample slots, scan chains stitched by clock gate, power weighted in synthesis (`runs/r10_power.rst`) |

Release 1.1 has the outline, the targets and the frozen `NUM_PRODUCTS` = 10
of 1.0, and the same behaviour at every port: the bench and the reference
model are those of 1.0. Its release run, r11, started from a clean checkout
of commit 35d9af7 with an empty build folder. `make signoff` ended with
SIGNOFF OPEN, because one goal of 1.1 stays open: the power outside the
macros is 16.64 mW against the goal of 16.5 mW. Every other check passed,
and `signoff run --release` failed on that open goal alone. The project's
floorplan check, which `make ci` runs and the release run did not, also
finds the utilization at the floorplan at 56.20%, above the 54% at which the
frozen outline was sized, and lists it as open. **Release 1.1 is therefore
not signed off.** Release 1.0 (r09) was, but draws 61.5 mW.

## Targets and results

| Target | Requirement or goal | 1.0 (r09) | 1.1 (r11) |
|---|---|---|---|
| Core clock at SS | 1.0 GHz, setup slack >= 0 | +35.2 ps | +34.4 ps |
| Setup at TT and FF, func | >= 0 | +291.9 ps, +338.5 ps | +262.1 ps, +319.7 ps |
| Hold at FF, TT and SS | >= 0 | +4.4, +8.8, +13.4 ps | +3.4, +10.3, +12.7 ps |
| Scan shift (both clocks 100 MHz), setup at SS and hold at FF | >= 0 | +784 ps, +4.4 ps | +742.9 ps, +3.4 ps |
| Power on the workload, TT (estimate) | 1.1: at most 55.0 mW | 61.5 mW | 52.3 mW |
| Power outside the macros, TT | 1.1: at most 16.5 mW | 18.9 mW | **16.64 mW, open** |
| Of it registers, logic, clock tree, leakage | none | 7.55, 8.55, 2.76, 0.68 mW | 5.74, 8.60, 2.30, 0.68 mW |
| Macro power, Liberty plus the requirements' 15.0 mW (estimate) | none | 42.6 mW | 35.6 mW |
| Skew at the port registers, SS | sign-off's limit: 50 ps (clk_core) | 10.8 ps | 10.4 ps |
| Clock insertion at the port registers, SS | none stated | 176.6 ps | 196.0 ps |
| Clock slew, TT | sign-off's limit: 60 ps | 32.7 ps | 27.7 ps |
| Residual latency | at most 4 cycles | 4 | 4 |
| Table update visible | from symbol n+5 | n+5 | n+5 |
| Weight update visible | by symbol n+8 | n+4 | n+4 |
| Peak and sustained throughput | 4.0 and 3.2 Gsymbol/s | 4.000, 3.200 | 4.000, 3.200 |
| SLVT share | at most 25% of cells | 8.81% | 7.43% |
| Static IR drop | at most 3% a rail | 2.73% | 2.40% |
| Outline | 2:1 at 54% at RTL freeze; die at most 11,595 um2 | 152.28 x 76.14 um, 53.99% at the floorplan | same outline, **56.20% at the floorplan, open** |
| Signal layers | up to M7 | M2 to M7 | M2 to M7 |
| DRC | no class beyond a stock block's | 0 router markers | 0 router markers |
| Scan | full scan, 9 chains, flushed | 4,343 flops | 4,419 flops |
| Cells | about 50,000 planned; at most 64,000 | 30,569 synthesized, 32,505 placed | 32,003 synthesized, 34,337 placed |
| Cell area, routed utilization | none | 4,746.0 um2, 56.32% | 5,000.0 um2, 58.64% |
| Hold buffers (tree, global route, ECO) | none | 247 (172, 10, 65) | 331 (296, 13, 22) |
| Mutants caught, all and control | 85%, 70% | 100%, 95% | 100%, 95% |

Bench figures come from the bench's own runs, the SLVT share from
`scripts/vt_share.py` and the hold buffers from `make hold_report`; the rest
are the sign-off's figures of each release run. Figures that pass through the
macros rest on their typical-only abstract views and are estimates.

## Closed and open

Closed in release 1.1:

- Power: 61.5 to 52.3 mW on the same workload, 18.9 to 16.64 mW outside the
  macros (`runs/r10_power.rst` gives each measure with its cause and its
  expected and measured saving, and the power by unit before and after).
- Every clock gate has its test enable on `scan_en` and is timed in both
  modes; `make gate_timing` lists each gate's enable slack and each macro's
  clock arrival against its gate and its registers.
- The scan chains are stitched by clock gate first, which took the shift
  hold buffers from 104 to 5.
- Control mutant 100 of release 1.0 (105 in the draw of 1.1) is proved
  equivalent by `make proofs`, which fails on mutant 98 by design
  (`make proofs_fault`).
- `make handoff` compares the committed pin table with one regenerated from
  the hand-off LEF and fails on any difference, and is shown failing on a LEF
  with a moved pin.

Open:

- `signoff/pending`: the power outside the macros, 16.64 mW against 16.5 mW.
  Four rounds of measures took it from 18.9 mW: clock gates on valid and on
  the macro ports, product and sample slots in place of stage registers,
  power weighted in synthesis, and gates on the pin and read registers with
  one-hot slot selects. Power recovery after global routing changed no cell,
  and other tree buffers and cluster sizes gave no gain. What is left is
  mostly the lanes' Volterra multiply-accumulate logic and its registers
  (9.9 mW), which work on every symbol and whose X1 and X2 stages both keep
  only about 35 to 45 ps at SS, so no stage can take in the other's work to
  save the registers between them.
- `signoff/pending`: the utilization with scan flops at the floorplan,
  56.20% against the 54% +/- 0.5 at which the frozen outline was sized. The
  gates, the slots' selects and the power-weighted synthesis of 1.1 sit inside
  1.0's outline, so the floorplan check of `make ci` reports this item as
  open. The release run (35d9af7) did not run that check; on that commit it
  failed, and commit 14867f1 lists the item and lets the check report it as
  open. The routed block reaches 58.64%, and routing ends with no overflow
  and no violation.
- The hold buffers rose from 247 to 331. Those at scan inputs fell from 104
  to 5, but the macros' clock gates clock each table 35 to 48 ps after its
  registers at SS, and 66 buffers now sit at macro pins and most of 135 more
  in front of the logic that drives the tables' write pins.

## Building

The project needs the installed `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, and the tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the RTL; synthesis, floorplan and placement; the floorplan check; equivalence of the placed netlist with the RTL; the early sign-off of the placed block; the own checks on bad inputs |
| `make model`, `make sim` | the reference model through the linter; every bench run in the simulator |
| `make synth`, `make floorplan`, `make place` | one stage each, redone when its inputs' content changes |
| `make cts route final gds` | clock tree to GDS; `make eco` adds the scripted ECO stage |
| `make handoff` | the hand-off views, their check and the comparison of the committed pin table with one regenerated from them; `make pin_table` rewrites the table of the integration notes |
| `make signoff` | everything to GDS, the ECO, the hand-off views, the own checks (proofs included) and the floorplan check and the whole sign-off, then `hold_report`, `hold_account`, `gate_timing`, `power_report` and `area_report` |
| `make hold_report`, `make hold_causes`, `make hold_account` | hold buffers by stage and endpoint class; the tree's hold misses without them at each corner; the hold slack at their ends on sign-off's parasitics |
| `make gate_timing`, `make power_report` | each clock gate's clock arrival and enable slack, and each macro's clock arrival against its gate and registers, at SS and FF on sign-off's parasitics; the sign-off's workload power by unit |
| `make area_report` | the standard-cell area by class and by unit at the floorplan and after routing, with the utilization as the floorplan check counts it; `AREA_FLOORPLAN` and `AREA_ROUTED` name the DEFs of an older layout, and `make database_def DATABASE=... DATABASE_DEF=...` writes the DEF of a layout kept only as a database |
| `make proofs` | equivalence proofs of the mutants that no bench can catch; `make proofs_fault` shows the harness failing on a mutant that the bench catches |

`build/` holds every result and is never committed.

## Documents

- `doc/spec.rst`: the specification (pipeline, memories, scan, sizes, floorplan and clocking)
- `doc/interface.rst`: everything seen at the ports and registers, with the outcome wherever two requests meet
- `doc/design_review.rst`: the plan review, each fault with its fix and covering run
- `doc/integration.rst`: notes for chip integration: the hand-off views and what the timing models contain, the pin table, clocks, resets, scan and the SRAM power statement
- `runs/`: the table of runs, a record of each run that decided something, the layout pictures, and `signoff.csv` with the recorded sign-off figures

## Known weaknesses

- Mutant 100 of release 1.0 (105 in the draw of 1.1: the SEL write guard's
  `register_done` stuck at 0 in lane 2) still survives in the sign-off,
  whose own proof runs out of time. `make proofs` proves it equivalent with a
  miter of the RTL and the mutant that compares every output and register at
  every step and closes by induction on two invariants of the RTL
  (`tests/formal`). The same harness did not decide a held-open gate of the
  weighted products within its 180 s, so it keeps no proof of that kind; the
  sign-off's own prover settled every clock-gate mutant of its draw.
- The macros' clock gates stand where the buffers beside the macro clock
  pins stood, but a gate is slower than a buffer, so each macro is now
  clocked 35 to 48 ps after its unit's registers at SS (6 to 19 ps before
  them in 1.0). Hold into the table macros at FF is the block's worst, at
  +3.4 ps, and 66 hold buffers sit at macro pins.
- The power figures come from a run without cell delays, so glitches are
  left out. Two trials that differed only in the synthesis's power weight
  and the layout's thread count came 0.19 mW apart outside the macros, as
  much as some single measures, and the measures of trial C in
  `runs/r10_power.rst` were judged together, not one by one.
- The bench reaches the phase at which the acknowledge bounds a SEL write
  only with the ring clock at 6.99 ns, faster than the interface's 125 MHz.
- With several corners loaded, the flow reads the port registers' clock at
  the reference register's early or late edge, about 9 ps more pessimistic
  than sign-off at FF, so some `fir_` ends carry hold buffers that sign-off
  does not need.
- The Liberty views rest on the kit's single RC extraction for every corner,
  and the deck ran on 36 of the die's 128 windows, leaving 16,804 markers in
  rules that stock blocks also break unjudged.
- The block is about 35% under the requirements' planned cell count at every
  accepted `NUM_PRODUCTS`.
