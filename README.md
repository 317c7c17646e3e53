# Pediment-LIU

Pediment-LIU is a 12-lane Interlaken lane impairment unit for an interface tester. It sits in
one direction of an Interlaken link between the receive and transmit PHYs, aligns the twelve
53.125 Gb/s lanes, corrupts the control and framing words that the control processor
programs, rebuilds CRC24 and CRC32, delays each lane by 0 to 127 words, and passes one
twelve-word row per valid cycle (609 Gb/s of stream). It is implemented in the ASAP7 kit at
1.0625 GHz as six lane-pair partitions (`liu_lane_pair`) and the top (`liu_top`), with 24
SRAM macros.

![Top after routing, run 8](runs/liu_top_route.png)

The design is **not signed off**, because `make signoff` has not yet judged both levels
built at one commit. Run 9 rebuilt the top (flow of 92f2b26) on run 8's partition layout.
The top's layout flow now keeps hold margin for the partition views, which are optimistic
for hold by amounts measured in the run 9 record, and its repair stage goes on in rounds
while setup misses too. Run 9's top passes its whole sign-off (`signoff run
signoff/liu_top.toml -j 7 --record`, SIGNOFF PASS, 29 checks) and the project's flat timing
at SS and FF in both modes, which run 8's missed by 12.2 ps of hold. The kit update's ECO
(flow of bdf4637) now sizes on extracted parasitics in rounds. On run 8's partition it
changed nothing, and its whole sign-off passes (29 checks); on run 9's top it met setup
(+16.2 ps), hold and slew, with 99.99% of the instances in place, and its whole sign-off
passes (`signoff run signoff/liu_top_eco.toml`, SIGNOFF PASS, 30 checks). The
partition's own whole sign-off (SIGNOFF PASS, 28 checks) is run 8's, on the same layout.
The RTL is frozen at commit 3d87820; after it, an RTL change needs a reason from a report,
a review or a failing test, written in its commit.
Figures below name their run; the records are in `runs/`.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 30 ps | 941 ps, WNS >= 0 | partition +14.5 ps (run 8); top +7.6 ps (run 9); flat across both levels +7.6 ps (run 9) | runs 8, 9 |
| hold at FF, 8 ps | >= 0 | partition +9.1 ps (run 8); top +6.8 ps at FF, +26.0 ps at SS (run 9); flat across both levels +6.8 ps at FF, +16.3 ps at SS (run 9) | runs 8, 9 |
| stream rate, workload bench run | >= 608.9 Gb/s | 609.07 Gb/s; all 12 bench runs pass, 16 of 16 items (top), 15 of 15 (partition) | run 8 sign-off |
| coverage | 90% of lines and branches | partition 99.6% and 98.1%, top 96.6% and 95.6% | run 8 sign-off |
| mutants caught | 85% of 30, 70% of 20 control | partition 96.7% and 100%, top 93.3% and 95% | run 8 sign-off |
| outline | strip 5 to 1 | top die 770.904 x 158.760 um, 4.86 to 1 | runs 6 to 8 |
| partition utilisation (routed) | 54% | 53.9% at 100.872 x 150.12 um | run 8 |
| top channels | <= 12 um | 8.424 um | runs 6 to 8 |
| SLVT share per level | <= 28% | partition 727 of 47,886 cells (1.5%, run 8); top 13 of 63,540 (0.02%, run 9) | runs 8, 9 |
| signal slew | 320 ps | partition 0 pins over (run 8); top 0 pins over, worst 318.5 ps at SS (run 9) | runs 8, 9 |
| clock slew at TT | 60 ps | partition 44.6 ps (run 8); top 32.7 ps (run 9) | runs 8, 9 |
| cells, whole unit | about 137,000 | 315,741 at synthesis (44,501 per partition, 48,735 top) | run 2 |
| static IR drop | 0.5% partition, 2.5% top | partition VDD 0.470%, VSS 0.355% (run 8); top VDD 1.43%, VSS 1.72% (run 9) | runs 8, 9 |
| DRC and LVS | clean | partition (run 8) and top (run 9) clean, 0 opens and shorts | runs 8, 9 |
| partition clock insertion at SS | about 150 ps | 214.9 ps mean at the registers, 200.5 ps in the timing view | run 8 |
| top clock insertion at SS | balanced to the partitions | registers 435 to 490 ps, partition registers 456 to 488 ps (flow) | run 9 |
| power, workload at TT | reported | partition 22.3 mW (run 8); whole unit 158.7 mW (sign-off of the top, run 9) | runs 8, 9 |
| kit update | no banned cell; 90% unmoved | 0 banned at both levels; partition 100% of 50,161 instances unmoved, top 99.99% of 72,906 | run 9 ECO |
| row loop | <= 8 cycles | 7 register stages; checked in CI | CI |

Figures rest on the typical-only SRAM Liberty, taken with a 10% derate. The open sign-off
items are in `signoff/pending`.

## Open

* `make signoff` has not been run end to end at one commit. Its parts were run one by one
  on run 9's build and all passed: both ECO levels' whole sign-off, the own checks on the
  ECO data and the frozen top's whole sign-off, at the commits named in the run 9 record.
  Release 1.0 waits for that verdict.
* Round 2 of run 9's frozen repair stage was started on round 1's database with the
  stage's script of 92f2b26, which now starts it by itself, and make's stamp was written
  for that script. A clean rebuild runs it unaided; that has not been seen yet.
* The repair stage's incremental route stopped on a pin without an access point (DRT-1231)
  in run 9 and fell back to routing every net again (33 minutes). The kit update's ECO
  frees the wires around such a pin and routes again in the same session; the frozen stage
  does not yet.
* The view margins of the top's flow (an early derate of 0.86 on the partition arcs, 34 ps
  of hold uncertainty at their clock pins) are measured on run 8's partition; a changed
  partition needs them measured again, and nothing checks that yet.
* Sizing for slew targets only pins over the limit: the top's worst signal slew is 318.5 ps
  against 320 ps (run 9).
* Surviving mutants: partition 14 and top 19 are counter bits that need 1,024 FIFO
  overflows or 65,536 CRC32 errors, beyond the bench's 40 s. Top 15 and 108 cannot be
  observed (reasoning in `runs/run6_repair_and_whole_signoff.rst`).
* No RTL assertion shows that no alignment FIFO is read while empty or that restarts stay
  16 cycles apart. The bench may not reach inside the design, so it shows both only
  through its row comparison.

## Hand-off views

`make views` writes each level's views into `build/views/<level>/before` (the closed
design) and `build/views/<level>/after` (the kit update's ECO). Each Liberty view is
written in an OpenROAD session of its own, from an SDC without `set_driving_cell`.
Chip integration notes are in `doc/integration.rst`.

| View | Files | Written by |
|---|---|---|
| layout | `<level>.gds` | `flow/gds.py`, from the final DEF with the kit's and the partition's layouts |
| abstract | `<level>.lef` | `flow/abstract.tcl` |
| timing | `<level>_slow.lib`, `_typical.lib`, `_fast.lib` (SS, TT, FF) | `flow/abstract.tcl`, one corner a session |
| netlist | `<level>.v` | the final stage, without fill and tap cells |
| parasitics | `<level>.spef` | the final stage's extraction |
| constraints | `<level>.func.sdc`, `<level>.shift.sdc` | `constraints/` |

| Level | Before the update | After the update |
|---|---|---|
| `liu_lane_pair` | run 8's partition, views written again in run 9 | the ECO of run 8's partition (run 9 flow), written, whole sign-off passed |
| `liu_top` | run 9's top, written, whole sign-off passed | the ECO of run 9's top, written, whole sign-off passed |

The views are written from an SDC without `set_driving_cell` and `set_load`, and each
clock pin's clock tree paths are written again from the clock latency with the partitions'
internal trees, which the timing model writer leaves out. The partition views are
optimistic for hold by up to 35 ps at outputs and 21 ps at inputs at SS; `doc/integration.rst`
gives the margins to carry.

## Own checks

The customer's targets that `signoff` does not measure have checks of their own, each shown
failing on a bad case under `tests/cases/` in CI.

| Check | Script | Where it runs |
|---|---|---|
| four-state reset simulation (Icarus), no control output unknown after reset | `scripts/reset_sim.sh` | CI, `make signoff` |
| alignment assertions bound into the twelve bench runs: no FIFO read while empty, restarts at least 16 cycles apart and never with a read | `scripts/align_assert.sh` | CI |
| scan shift through every chain of a written netlist | `scripts/scan_flush.sh` | CI (placed partition), `make signoff` (both levels) |
| row loop within 8 cycles | `scripts/check_row_loop.py` | CI |
| floorplan and scan plan of the placed partition | `scripts/check_floorplan.tcl` | CI |
| flat timing across the hierarchy, SS and FF, both modes | `scripts/flat_timing.sh` | `make signoff` (ECO data), `make signoff-frozen`; passes on run 9's final top (hold +16.3 ps at SS, +6.8 ps at FF) |
| no cell banned by the kit update in a final netlist | `scripts/check_banned.py` | CI (bad case), `make signoff`; 0 at both levels (run 9) |
| share of instances the kit update's ECO left in place, at least 90% | `scripts/check_moved.py` | CI (bad case), `make signoff`; partition 100%, top 99.99% (run 9) |
| routed utilisation, channels, aspect, SLVT share | `scripts/check_layout.tcl` | `make signoff` |

## Tools

The project needs the machine's sign-off command `signoff`, which judges every check; only
`SIGNOFF PASS` counts as signed off. It also uses OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`, asap7 platform), Yosys with `read_slang`, Verilator, Icarus, KLayout and
Python 3. `make model` needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks at both levels (beside the rest), the reset simulation, the alignment assertions, the flow through placement of the partition and synthesis of the top, the early constraint checks, the floorplan, scan flush and row-loop checks, and the bad cases of every own check |
| `make` or `make final` | both levels to GDS, the partition first and its views from its routed layout |
| `make signoff` | both levels to GDS, their kit-update ECOs, the whole `signoff run` of each ECO level (the partition's beside the top's flow, the top's after it), and the own checks on the updated design: reset simulation, row loop, banned cells, unmoved share, flat timing, layout checks and the scan flush of both levels |
| `make signoff-frozen` | the same sign-off and own checks on the closed design before the update |
| `make kit-update`, `make eco-pair`, `make eco-top` | the kit update's banned-cell list, Liberty and extraction rules from the installed kit; its ECO on the closed partition and top, into `build/liu_lane_pair_eco` and `build/liu_top_eco`, with their views in `build/views/<level>/after` |
| `make views`, `make views-before`, `make views-after` | hand-off views of both levels in `build/views/<level>/before` and `after`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC |
| `make place` | synthesis and placement of both levels |
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | `signoff` lock, design and bench checks of the top |
| `make reset-sim`, `make scan-flush` | the reset simulation; the scan flush of both levels' final netlists |
| `make model` | the Murphi models of the alignment protocol |

Build results go to `build/`, which may be a link to a cache folder. The documents are in
`doc/`: the specification (`doc/plan.rst`), the interface reference (`doc/interface.rst`),
the port budgets (`doc/budgets.rst`), the review table (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`).
