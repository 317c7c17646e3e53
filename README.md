# Pediment-LIU

Pediment-LIU is a 12-lane Interlaken lane impairment unit for an interface tester. It sits in
one direction of an Interlaken link between the receive and transmit PHYs, aligns the twelve
53.125 Gb/s lanes, corrupts the control and framing words that the control processor
programs, rebuilds CRC24 and CRC32, delays each lane by 0 to 127 words, and passes one
twelve-word row per valid cycle (609 Gb/s of stream). It is implemented in the ASAP7 kit at
1.0625 GHz as six lane-pair partitions (`liu_lane_pair`) and the top (`liu_top`), with 24
SRAM macros.

![Top after routing, run 9](runs/liu_top_route.png)

## Release 1.0

Release 1.0 is commit 5d07351 (releases are named by commit). The design is **signed off** at that commit.
`make signoff NUM_CORES=10` (run 10) gave SIGNOFF PASS for both levels of the design after
the kit update (`liu_lane_pair_eco`, 30 checks, and `liu_top_eco`, 31 checks), and every
own check passed: the reset simulation, the row loop, banned cells, the unmoved share, flat
timing at SS and FF in both modes, the layout checks and the scan flush of both levels.
`signoff/pending` is empty. The run reused the layouts of runs 8 (partition) and 9 (top)
and their kit-update ECOs, whose content stamps matched the commit. The closed design
before the update passed its whole sign-off too (the partition in run 8, the top in run 9).
The top's repair stage, whose second round had been started by hand in run 9, was run again
unaided from its input at the release commit and wrote the same database byte for byte.
After the release, the repair rounds of the layout flow are started by make (commit
0231fec). Run 11 ran the changed stages again, got every database byte for byte as before,
and `make signoff` at 0231fec passed again, now with the view margin check
(`scripts/view_margins.sh`) among the own checks. `make signoff-frozen` at b2efc8f, with
the same flow and design files, passed the closed design's whole sign-off at both levels
(29 and 30 checks) and its own checks.
Power and static drop are judged on the workload run's measured stream since commit
8ca041c (run 12). Both partition levels are signed off on that window (run 13, commits
9b5fbcc and after, same partition layout byte for byte): after the kit update `make signoff
NUM_CORES=10 SIGNOFF_FLAGS=--record` gave SIGNOFF PASS `liu_lane_pair_eco` (29 checks;
29.30 mW, static drop 0.478% on VDD and 0.360% on VSS), and the closed partition's whole
sign-off gave SIGNOFF PASS `liu_lane_pair` (29 checks, 29.04 mW); `runs/signoff.csv`
holds their window figures. The top is not yet judged on the window. Since 9b5fbcc the
top's flow differs from release 1.0 (the lockup latches behind pair 5 take their clock from
a buffer of their own, and the repair stage retries a detailed route stopped by DRT-1231 in
its session), so HEAD's top is a new layout, to be released as 1.0.1 once one `make
signoff` at its commit has judged it; until then its record items stand in
`signoff/pending` and `make signoff` ends at best SIGNOFF OPEN for the top. Release 1.0's
top was judged over the whole workload run only (run 10). A top rebuild does not repeat
byte for byte across machines where its repair stage fell back to a full reroute after
DRT-1231 (a rebuild of release 1.0 from a clean checkout elsewhere passed sign-off with
other figures).
The RTL is frozen at commit 3d87820. After it, an RTL change needs a reason from a report,
a review or a failing test, written in its commit. Figures below name their run, and the
records are in `runs/`.

## Targets and results

Figures are those of the released design, after the kit update, unless the row says
otherwise.

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 30 ps | 941 ps, WNS >= 0 | partition +13.4 ps; top +16.2 ps; flat across both levels +16.2 ps | run 10 |
| hold at FF, 8 ps | >= 0 | partition +9.3 ps; top +6.1 ps at FF, +26.5 ps at SS; flat across both levels +6.1 ps at FF, +19.7 ps at SS | run 10 |
| stream rate, workload bench run | >= 608.9 Gb/s | 609.07 Gb/s; all 12 bench runs pass, 16 of 16 items (top), 15 of 15 (partition) | run 10 |
| coverage | 90% of lines and branches | partition 99.6% and 98.1%, top 96.6% and 95.6% | run 10 |
| mutants caught | 85% of 30, 70% of 20 control | partition 96.7% and 100%, top 93.3% and 95% | run 10 |
| outline | strip 5 to 1 | top die 770.904 x 158.760 um, 4.86 to 1 | runs 6 to 10 |
| partition utilisation (routed) | 54% | 53.9% at 100.872 x 150.12 um | run 10 |
| top channels | <= 12 um | 8.424 um | run 10 |
| SLVT share per level | <= 28% | partition 727 of 50,157 cells (1.45%); top 24 of 72,904 (0.03%) | run 10 |
| signal slew | 320 ps | 0 pins over at both levels; worst 296.1 ps (partition) and 319.4 ps (top) at SS | run 10 |
| clock slew at TT | 60 ps | partition 47.3 ps; top 35.0 ps | run 10 |
| cells, whole unit | about 137,000 | 315,741 at synthesis (44,501 per partition, 48,735 top, run 2); 292,015 logic cells at sign-off, buffers and ties aside (run 10) | runs 2, 10 |
| static IR drop, on the measured stream | 0.5% partition, 2.5% top | partition VDD 0.478%, VSS 0.360% (updated partition on the window, run 13 at 9b5fbcc); top VDD 1.443%, VSS 1.729% over the whole workload run (release 1.0), not yet judged on the window | runs 13, 10 |
| DRC and LVS | clean | clean at both levels, 0 opens and shorts (the deck on sampled windows) | run 10 |
| partition clock insertion at SS | about 150 ps | 214.9 ps mean at the registers, 200.5 ps in the timing view (closed layout, which the ECO left unchanged) | run 8 |
| top clock insertion at SS | balanced to the partitions | registers 435 to 490 ps, partition registers 456 to 488 ps (flow, closed layout) | run 9 |
| power at TT, measured stream of the workload run | reported | partition 29.30 mW on the window after the kit update, 29.04 mW closed (run 13 at 9b5fbcc; 22.44 mW over the whole run, run 10); whole unit 159.65 mW over the whole run (release 1.0), not yet judged on the window | runs 13, 10 |
| kit update | no banned cell; 90% unmoved | 0 banned at both levels; partition 100% of 50,161 instances unmoved, top 99.99% of 72,906 | run 10 |
| row loop | <= 8 cycles | 7 register stages, also checked in CI | run 10 |

Figures rest on the typical-only SRAM Liberty, taken with a 10% derate.

## Open

* The top has not been judged on the measured stream, and its power table by unit (row
  engine, top registers, channel stages) is missing: the rebuild of run 13 reached its final
  stage (flow: setup +46.4 ps, hold +5.1 ps at FF) but not its kit-update ECO or any top
  sign-off. Its first repair round left setup at -60.9 ps in the flow (cleared by the second), behind a BUFx2
  that the round's `repair_design` put on a 40 fF wire (`u_row_engine/wire23935`), the same
  effect that made the kit update's ECO call `repair_design` only for what sizing leaves;
  the repair stage still calls it in its first round.
* The repair stage now retries a detailed route stopped by DRT-1231 in its own session
  (free the wires around the blocked pins, at most three times) before a full reroute. In
  run 13 neither level's route stopped so, and the retry has not yet run in the repair
  stage; the kit update's ECO ran the same code in earlier runs.
* `scripts/view_margins.sh` times the partition with the clock slew that run 9 took at its
  pin (50 ps at SS, 30 ps at FF), not the top's. Release 1.0's updated top gives `u_pair5`'s
  pin about 54 and 45 ps (the other five about 26 and 15 ps), which leaves the worst input
  3.4 ps of margin at SS instead of 3.7 ps. The cause was the lockup latches behind pair 5
  hanging from that pin's net; HEAD's flow gives them their own buffer, and run 13's routed
  top reads 25.9 ps at that pin at SS (25.4 to 26.1 ps at all six), a flow figure.
* Sizing for slew targets only pins over the limit: the top's worst signal slew is 319.4 ps
  against 320 ps after the kit update (run 10) and 318.5 ps before it (run 9).
* Surviving mutants: partition 14 and top 19 are counter bits that need 1,024 FIFO
  overflows or 65,536 CRC32 errors, beyond the bench's 40 s. Top 15 and 108 cannot be
  observed (reasoning in `runs/run6_repair_and_whole_signoff.rst`).
* The alignment assertions (`scripts/align_assert.sh`) never see two restarts near the
  16-cycle holdoff: the closest pair in the twelve bench runs is 40 cycles apart, across a
  core reset, and within one alignment 92. A holdoff shortened to 4 cycles alone passes
  them, so its bad case also counts overflows of a stale epoch.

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
optimistic for hold by up to 36 ps at outputs and 22 ps at inputs at SS; `doc/integration.rst`
gives the margins to carry.

## Own checks

The customer's targets that `signoff` does not measure have checks of their own, each shown
failing on a bad case under `tests/cases/`, in CI unless the case needs a routed layout.

| Check | Script | Where it runs |
|---|---|---|
| four-state reset simulation (Icarus), no control output unknown after reset | `scripts/reset_sim.sh` | CI, `make signoff` |
| alignment assertions bound into the twelve bench runs: no FIFO read while empty, restarts at least 16 cycles apart and never with a read | `scripts/align_assert.sh` | CI |
| scan shift through every chain of a written netlist | `scripts/scan_flush.sh` | CI (placed partition), `make signoff` (both levels) |
| row loop within 8 cycles | `scripts/check_row_loop.py` | CI |
| floorplan and scan plan of the placed partition | `scripts/check_floorplan.tcl` | CI |
| flat timing across the hierarchy, SS and FF, both modes | `scripts/flat_timing.sh` | `make signoff` (ECO data), `make signoff-frozen`; passes on the released design (hold +19.7 ps at SS, +6.1 ps at FF, run 10) and on run 9's closed top (+16.3 ps, +6.8 ps) |
| no cell banned by the kit update in a final netlist | `scripts/check_banned.py` | CI (bad case), `make signoff`; 0 at both levels (run 10) |
| share of instances the kit update's ECO left in place, at least 90% | `scripts/check_moved.py` | CI (bad case), `make signoff`; partition 100%, top 99.99% (run 10) |
| routed utilisation, channels, aspect, SLVT share | `scripts/check_layout.tcl` | `make signoff` |
| hold optimism of the partition's Liberty views against its own timing at SS and FF, within the top flow's margins in `constraints/liu_top.func.sdc` | `scripts/view_margins.sh` | `make signoff` (ECO partition), `make signoff-frozen`; its bad case needs the routed partition, so it runs by hand; ECO partition at SS: least output ratio 0.898 for a derate of 0.86, largest input excess 22.3 ps of 26 ps (runs 10 and 11) |

## Tools

The project needs the machine's sign-off command `signoff`, which judges every check; only
`SIGNOFF PASS` counts as signed off. It also uses OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`, asap7 platform), Yosys with `read_slang`, Verilator, Icarus, KLayout and
Python 3. `make model` needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks at both levels (beside the rest), the reset simulation, the alignment assertions, the flow through placement of the partition and synthesis of the top, the early constraint checks, the floorplan, scan flush and row-loop checks, and the bad cases of the own checks that need no routed layout |
| `make` or `make final` | both levels to GDS, the partition first and its views from its routed layout |
| `make signoff` | both levels to GDS, their kit-update ECOs, the whole `signoff run` of each ECO level (the partition's beside the top's flow, the top's after it), and the own checks on the updated design: reset simulation, row loop, banned cells, unmoved share, flat timing, layout checks, the scan flush of both levels and the partition views' margins |
| `make signoff-frozen` | the same sign-off and own checks on the closed design before the update |
| `make kit-update`, `make eco-pair`, `make eco-top` | the kit update's banned-cell list, Liberty and extraction rules from the installed kit; its ECO on the closed partition and top, into `build/liu_lane_pair_eco` and `build/liu_top_eco`, with their views in `build/views/<level>/after` |
| `make views`, `make views-before`, `make views-after` | hand-off views of both levels in `build/views/<level>/before` and `after`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC |
| `make place` | synthesis and placement of both levels |
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | `signoff` lock, design and bench checks of the top |
| `make reset-sim`, `make align-assert`, `make scan-flush` | the reset simulation; the alignment assertions; the scan flush of both levels' final netlists |
| `make model` | the Murphi models of the alignment protocol |

Build results go to `build/`, which may be a link to a cache folder. The documents are in
`doc/`: the specification (`doc/plan.rst`), the interface reference (`doc/interface.rst`),
the port budgets (`doc/budgets.rst`), the review table (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`).
