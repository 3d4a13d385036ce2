# Lesath-NLEC

Lesath-NLEC is the nonlinear echo canceller for one port of a quad-port
10GBASE-T PHY. For each of the four pairs it takes the FIR-cancelled receive
sample and the port's own transmit symbols, estimates the echo that the linear
FIR cannot model (a 512-entry pattern table and ten Volterra products of
symbol pairs), subtracts it and adapts by sign-error LMS. It is one flat
ASAP7 block with five SRAM macros, closed at 1.0 GHz at SS (0.63 V, 100 C).

![Routed block, run r09](runs/r09_routed.png)

## Release 1.0

Release 1.0 is the tag `v1.0`. Its release run, r09, started from a clean
checkout of commit 0055d35 with an empty build folder. `make signoff`
(synthesis to GDS, the ECO stage, the hand-off views, the project's own checks
and the whole sign-off) ended with SIGNOFF PASS, and `signoff run
signoff/lesath_nlec.toml --release` then passed as well
(`runs/r09_release.rst`). The tagged commit adds only documents to that
commit: this README, the run records and the release figures in the
integration notes and the specification. Every figure below comes from r09
unless the table names another run. `runs/signoff.csv` holds the sign-off
figures that r08 recorded on the same layout, and r09 repeated every one of
them exactly.

The RTL is frozen at `NUM_PRODUCTS` = 10, with an outline of 152.28 x 76.14 um
(11,594.6 um2, core 147.96 x 73.98 um). Later RTL changes need a reason from a
report, a review finding or a failing test.

## Targets and results

| Target | Requirement | Result | Run |
|---|---|---|---|
| Core clock at SS | 1.0 GHz, setup slack >= 0 | +35.2 ps | r09, sign-off |
| Hold at FF and at SS | >= 0 | +4.4 ps, +13.4 ps | r09, sign-off |
| Skew at the port registers, SS | sign-off's limit: 50 ps (clk_core), 400 ps (clk_ring) | 10.8 ps, 1.1 ps | r09, sign-off `clocks` |
| Clock insertion at the port registers, SS | none stated; the port budgets are taken against it | mean 176.6 ps (clk_core), 95.2 ps (clk_ring) | r09, sign-off `clocks` |
| Clock slew, TT | sign-off's limit: 60 ps | 32.7 ps | r09, sign-off `clocks` |
| Scan shift (both clocks 100 MHz) | setup and hold >= 0 | +784 ps, +4.4 ps | r09, sign-off |
| Residual latency | at most 4 cycles | 4 | r09, bench `latency_cycles` |
| Table update visible | from symbol n+5 | n+5 | r09, bench `table_lag_symbols` |
| Weight update visible | by symbol n+8 | n+4 | r09, bench `weight_lag_symbols` |
| Peak throughput | 4.0 Gsymbol/s | 4.000 | r09, bench `peak_gsym_s` |
| Sustained throughput | 3.2 Gsymbol/s at 4 valids in 5 | 3.200 | r09, bench `sustained_gsym_s` |
| SLVT share | at most 25% of cells | 8.81% | r09, `scripts/vt_share.py` |
| Static IR drop | at most 3% a rail | 2.73% | r09, sign-off (an estimate: abstract SRAM power) |
| Power on the workload, TT | none stated | 61.5 mW, 42.6 mW of it in the macros | r09, sign-off (an estimate) |
| Outline | 2:1 at 54% utilization; die at most 11,595 um2 | 152.28 x 76.14 um die (11,594.6 um2), 53.99% at the floorplan, 56.32% routed | r03, r09 |
| Signal layers | up to M7 | M2 to M7 | r09, sign-off routing |
| DRC | no class beyond a stock block's | 0 router markers, 0 judged deck markers | r09, sign-off |
| Scan | full scan, 9 chains | 4,343 flops on 9 chains, flushed | r09, `scripts/scan_flush.tcl` |
| Size | about 50,000 cells planned; at most 64,000 | 30,569 synthesized, 32,505 placed at `NUM_PRODUCTS` = 10 | r09, sign-off `size` and `placement` |
| Hold buffers | none stated | 247 (172 at the tree, 10 at the global route, 65 in the ECO) | r09, `make hold_report` |
| Mutants caught | 85% of all, 70% in control logic | 100%, 95% | r09, sign-off `mutants` |

Skew at the port registers, clock insertion and clock slew are measured by
the `signoff` command's clocks check, so the project keeps no script of its
own for them. Figures that pass through the macros rest on their
typical-only abstract views and are estimates. The block is about 40% under
the planned cell count even at the largest accepted `NUM_PRODUCTS`
(`runs/r01_trial_synthesis.rst`).

## Closed and open

Closed in this release:

- Hold repair at its cause (`runs/r08_hold_repair.rst`). The flow's
  two-corner sessions now time the neighbour ports against each corner's own
  clock arrival, the router pads only the ends that miss hold, and hold is
  repaired to zero on estimates and to 5 ps in the ECO. The hold buffers fell
  from 1,723 to 247. Without their chains, all but two of the 179 ends that
  they serve would miss hold at FF or fall under the ECO's margin there.
- The worst paths of the release run are on record (`runs/r09_release.rst`).
  Setup at SS is limited by the X1 weight multiply of the Volterra products.
- Control mutant 98 (the SEL write guard inverted in lane 1) is caught by the
  bench. Mutant 100 is equivalent.
- Timing models for scan shift, and integration notes with a generated pin
  table, the clocks' arrivals, each domain's reset, the scan chains and the
  SRAM power statement (`doc/integration.rst`).

Open: nothing is pending in the sign-off, and no limit has been questioned.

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
| `make signoff` | everything to GDS, the ECO, the hand-off views, the own checks and the whole sign-off, then `hold_report` and `hold_account` |
| `make hold_report`, `make hold_causes`, `make hold_account` | hold buffers by stage and endpoint class; the tree's hold misses without them at each corner; the hold slack at their ends on sign-off's parasitics |
| `make gate_timing`, `make power_report` | each clock gate's clock arrival and enable slack, and each macro's clock arrival against its gate and registers, at SS and FF on sign-off's parasitics; the sign-off's workload power by unit |
| `make proofs` | equivalence proofs of the mutants that no bench can catch; `make proofs_fault` shows the harness failing on a mutant that the bench catches |

`build/` holds every result and is never committed.

## Documents

- `doc/spec.rst`: the specification (pipeline, memories, scan, sizes, floorplan and clocking)
- `doc/interface.rst`: everything seen at the ports and registers, with the outcome wherever two requests meet
- `doc/design_review.rst`: the plan review, each fault with its fix and covering run
- `doc/integration.rst`: notes for chip integration: the hand-off views and what the timing models contain, the pin table, clocks, resets, scan and the SRAM power statement
- `runs/`: the table of runs, a record of each run that decided something, the layout pictures, and `signoff.csv` with the recorded sign-off figures

## Known weaknesses

- Mutant 100 (the SEL write guard's `register_done` stuck at 0 in lane 2)
  survives in the sign-off, which cannot finish its proof. It only repeats a
  write of the same value, and a proof on scratch copies of the RTL showed it
  equivalent (`runs/r08_hold_repair.rst`). `make proofs` now proves it in the
  repository, with a miter of the RTL and the mutant that compares every
  output and register at every step and closes by induction on two invariants
  of the original RTL (`tests/formal`). The sign-off still lists the mutant as
  a survivor, because its own proof runs out of time.
- The bench reaches the phase at which the acknowledge bounds a SEL write
  only with the ring clock at 6.99 ns, faster than the interface's 125 MHz.
- With several corners loaded, the flow reads the port registers' clock at
  the reference register's early or late edge, about 9 ps more pessimistic
  than sign-off at FF. Two `fir_` ends carry a hold buffer that sign-off does
  not need.
- The scan chains are ordered by location alone. Where a chain passes
  between clock branches, the shift path needs hold buffers (104 of the 247).
- The Liberty views rest on the kit's single RC extraction for every corner,
  and the deck ran on 36 of the die's 128 windows, leaving 16,704 markers in
  rules that stock blocks also break unjudged.
- The block is about 40% under the requirements' planned cell count at every
  accepted `NUM_PRODUCTS`.
