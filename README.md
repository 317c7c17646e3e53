# Pediment-LIU

Pediment-LIU is a 12-lane Interlaken lane impairment unit for an interface tester. It sits in
one direction of an Interlaken link between the receive and transmit PHYs, aligns the twelve
53.125 Gb/s lanes, corrupts the control and framing words that the control processor
programs, rebuilds CRC24 and CRC32, delays each lane by 0 to 127 words, and passes one
twelve-word row per valid cycle (609 Gb/s of stream). It is implemented in the ASAP7 kit at
1.0625 GHz as six lane-pair partitions (`liu_lane_pair`) and the top (`liu_top`), with 24
SRAM macros.

![Partition after routing, run 6](runs/liu_lane_pair_route.png)

The design is **not signed off**. The RTL is frozen at commit 3d87820; after it, an RTL change
needs a reason from a report, a review or a failing test, written in its commit. Both levels
are routed by `make` from committed files. The partition of run 6 (`make final-pair
abstract-pair NUM_CORES=8`, flow of feaf98d) is at GDS and judged by a whole `signoff run`:
SIGNOFF FAIL with 26 checks passing, where ir measured VDD 0.336% and VSS 0.460% against
0.5% and failed only on the pending row of run 5's drop; with the row removed, `signoff run
--only ir` passes. The top's latest whole `signoff run` judged run 6's routed top without
its repair stage (flow of feaf98d, its fill and final stages run by hand in a scratch
folder): SIGNOFF FAIL with 20 checks passing, lvs, drc and IR drop clean, and
setup, hold, slew, the old scan stitching, levels and record open. Run 7 rebuilds the top
with a placed clock trunk, balanced again at global route, and the top's scan flops after
pair 5; with the flow of 0a19860 (`make final-top NUM_CORES=10`) it reached global route at
-4.1 ps setup and +5.5 ps hold at FF, and its detailed
route was stopped unfinished for this landing, so `make final-top` continues there. Figures
below name their run; the records are in `runs/`.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 30 ps | 941 ps, WNS >= 0 | partition routed: +18.8 ps (signoff); top routed: -39.7 ps (signoff of run 6 without its repair stage); run 7 at global route: -4.1 ps (flow) | runs 6, 7 |
| hold at FF, 8 ps | >= 0 | partition routed: +4.4 ps at FF, +9.2 ps at SS (signoff); top routed: -43.5 ps at FF (signoff of run 6 without its repair stage); run 7 at global route: +5.5 ps (flow) | runs 6, 7 |
| stream rate, workload bench run | >= 608.9 Gb/s | 609.07 Gb/s; all 12 bench runs pass, 16 of 16 items (top), 15 of 15 (partition); the runs take 22.9 s (top) and 23.5 s (partition) of the 40 s | run 6, bench of 600cd51 |
| coverage | 90% of lines and branches | partition 99.6% and 98.1%, top 96.6% and 95.6% | signoff coverage at 600cd51 |
| mutants caught | 85% of 30, 70% of 20 control | partition 96.7% and 100%, top 93.3% and 95% | signoff mutants at 600cd51 |
| outline | strip 5 to 1 | top die 770.904 x 158.760 um, 4.86 to 1 | run 6 |
| partition utilisation (routed) | 54% | 53.88% at 100.872 x 150.12 um | run 6 |
| top channels | <= 12 um | 8.424 um | run 6 |
| SLVT share per level | <= 28% | partition 246 of 50,206 cells (0.49%); top 148 of 63,296 (0.23%) routed | run 6 |
| cells, whole unit | about 137,000 | 315,741 at synthesis (44,501 per partition, 48,735 top) | run 2 |
| static IR drop | 0.5% partition, 2.5% top | partition VDD 0.336%, VSS 0.460%; top VDD 1.25%, VSS 1.22% (signoff) | run 6 |
| DRC and LVS | clean | partition clean; top clean (signoff of run 6 without its repair stage) | run 6 |
| top clock insertion at SS | balanced to the partitions | registers 499 to 557 ps after the tree stage (run 6: 819 to 887 ps) | run 7 |
| row loop | <= 8 cycles | 7 register stages; checked in CI | CI |

Figures rest on the typical-only SRAM Liberty, taken with a 10% derate. The open sign-off
items are in `signoff/pending`.

Closed in this round: the top's GDS (lvs and drc clean), its static drop (1.25% against
2.5%), the bench's time (under 24 s of the 40 s), CI's time (1,352 s for a clean clone of
b34dcea), and the repair stage's route of only the touched nets (909db10).

## Open

* The top misses setup and hold. Run 6's routed top, judged without its repair stage, reads
  -39.7 ps setup and -43.5 ps hold at FF inside the row engine. Run 7's clock trunk cut the
  registers' insertion by about 300 ps. On global-route parasitics its long nets came out
  up to 52 ps faster than the tree stage's estimate, so the top balances its clock again
  there, and run 7 then read -4.1 ps setup and +5.5 ps hold at FF at global route. Whether
  the routed clock keeps that is not known yet: run 7's first detailed route stopped at 36
  RectOnly violations from the trunk's double-width rule on M5 (now M6 and M7 only), and the
  latest one was stopped unfinished. Run 7 has no routed database, final stage or sign-off
  yet.
* equiv and rtl at the top were judged only on run 6's stitching, whose top chains rewire
  `u_pair3/scan_in[0..7]`. Run 7 puts the top's flops after pair 5 with 40 lockup latches,
  which leaves every partition input as the RTL wires it; it is not judged yet. The `tool:`
  rows stay until then, with the top's scan flush standing in.
* The repair stage after routing now extracts in a stage of its own and routes only the
  nets that the repair touched. On run 6's top it routed clean in six passes (96 minutes at
  4 threads), took hold from -43.5 to -9.9 ps and setup from -39.7 to -68.3 ps; its first
  two passes still cover the whole die.
* Signal slew at the top: 26 pins over 320 ps at SS (worst 0.405 ns), and clock slew: 16
  pins over 60 ps at TT (worst 83 ps), both on run 6's routed top.
* The partition's clock insertion is 254 ps at SS against the 150 ps planned. A trial of
  its tree stage with SLVT clock buffers gave 229.5 ps (mean at SS, against 277.9 ps from
  the clock port); the partition was not rebuilt with it.
* Surviving mutants: partition 14 and top 19 are counter bits that need 1,024 FIFO
  overflows or 65,536 CRC32 errors, beyond the bench's 40 s. Top 15 and 108 cannot be
  observed (reasoning in `runs/run6_repair_and_whole_signoff.rst`).
* Flat timing and `make signoff` have not been run on runs 6 and 7.
* The kit update's ECO (`make eco-pair`) ran on a copy of run 6's partition and passed
  sign-off's lock, structure, slack, electrical and frozen checks there; no banned cell is
  in either level's netlist. The top's ECO waits for a closed top.
* No RTL assertion shows that no alignment FIFO is read while empty or that restarts stay
  16 cycles apart. The bench may not reach inside the design, so it shows both only
  through its row comparison.

## Own checks

The customer's targets that `signoff` does not measure have checks of their own, each shown
failing on a bad case under `tests/cases/` in CI.

| Check | Script | Where it runs |
|---|---|---|
| four-state reset simulation (Icarus), no control output unknown after reset | `scripts/reset_sim.sh` | CI, `make signoff` |
| scan shift through every chain of a written netlist | `scripts/scan_flush.sh` | CI (placed partition), `make signoff` (both levels) |
| row loop within 8 cycles | `scripts/check_row_loop.py` | CI |
| floorplan and scan plan of the placed partition | `scripts/check_floorplan.tcl` | CI |
| flat timing across the hierarchy, SS and FF, both modes | `scripts/flat_timing.sh` | `make signoff`; on run 5's final data it fails (hold -57.5 ps at FF, setup -2.0 ps); not run on runs 6 and 7 |
| no cell banned by the kit update in a final netlist | `scripts/check_banned.py` | CI (bad case) |
| share of instances the kit update's ECO left in place, at least 90% | `scripts/check_moved.py` | CI (bad case) |
| routed utilisation, channels, aspect, SLVT share | `scripts/check_layout.tcl` | `make signoff` |

## Tools

The project needs the machine's sign-off command `signoff`, which judges every check; only
`SIGNOFF PASS` counts as signed off. It also uses OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`, asap7 platform), Yosys with `read_slang`, Verilator, Icarus, KLayout and
Python 3. `make model` needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks at both levels (beside the rest), the reset simulation, the flow through placement of the partition and synthesis of the top, the early constraint checks, the floorplan, scan flush and row-loop checks, and the bad cases of every own check |
| `make` or `make final` | both levels to GDS, the partition first and its views from its routed layout |
| `make signoff` | `make final`, then the whole `signoff run` of the partition (beside the top's flow) and of the top, and the own checks on the final data |
| `make kit-update`, `make eco-pair`, `make eco-top` | the kit update's banned-cell list, Liberty and extraction rules from the installed kit; its ECO on the closed partition and top, into `build/*_eco` and `build/views_eco` |
| `make views` | hand-off views of both levels in `build/views/`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC |
| `make place` | synthesis and placement of both levels |
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | `signoff` lock, design and bench checks of the top |
| `make reset-sim`, `make scan-flush` | the reset simulation; the scan flush of both levels' final netlists |
| `make model` | the Murphi models of the alignment protocol |

Build results go to `build/`, which may be a link to a cache folder. The documents are in
`doc/`: the specification (`doc/plan.rst`), the interface reference (`doc/interface.rst`),
the port budgets (`doc/budgets.rst`) and the review table (`doc/design_review.rst`).
