# Pediment-LIU

Pediment-LIU is a 12-lane Interlaken lane impairment unit for an interface tester. It sits in
one direction of an Interlaken link between the receive and transmit PHYs, aligns the twelve
53.125 Gb/s lanes, corrupts the control and framing words that the control processor
programs, rebuilds CRC24 and CRC32, delays each lane by 0 to 127 words, and passes one
twelve-word row per valid cycle (609 Gb/s of stream). It is implemented in the ASAP7 kit at
1.0625 GHz as six lane-pair partitions (`liu_lane_pair`) and the top (`liu_top`), with 24
SRAM macros.

![Top of the current design, routed (run 18)](runs/liu_top_route_run18.png)

## Releases

Releases are named by commit.

**Release 1.0.1 is commit 3208498.** At that commit `make signoff NUM_CORES=10
SIGNOFF_FLAGS=--record` and `make signoff-frozen NUM_CORES=10` (run 15) gave SIGNOFF PASS
at all four configurations on the workload run's measured stream: the partition after the
kit update (29 checks; 29.30 mW, static drop 0.478%), the top after it (30 checks;
215.29 mW for the whole unit, drop 1.886% on VDD and 2.261% on VSS), the closed partition
(29 checks; 29.04 mW) and the closed top (30 checks; 213.18 mW, drop 1.869% and 2.241%).
Every own check passed on both: the reset simulation, the row loop, flat timing at SS and
FF in both modes, the layout checks, the scan flush of both levels and the partition
views' margins, and on the updated design also the banned cells and the unmoved share.
Its pending list was empty. The partition is the layout of runs 8 to 13; the top is run
13's rebuild (the lockup latches behind pair 5 clocked by a buffer of their own, the
repair stage's in-session retry after DRT-1231) and its kit-update ECO of run 14. Both tops
then pass a stage that draws the clock trunk's M6 and M7 wires at the minimum width, 32 nm,
instead of the 64 nm of its routing rule (`flow/trunk_width.tcl`): the kit forbids 64 nm
there (M6.W.3, M7.W.3, and the LEF's width table). The stage routes nothing and changes no
cell, and the netlists and the timing are those of the layouts before it.

Release 1.0 is commit 5d07351. Its top carries the 64 nm trunk wires on M6 and M7 that
the kit forbids, since the same rule of `flow/cts.tcl` built it; its sampled drc windows
held no segment end, so its sign-off passed. This is reasoning from its flow; its layout
was not read again.
**The current design** (partition run 17, top run 18) mends the transmit lane's plain words: a Sync or
Scrambler State word is sent plain and loads the transmit scrambler only where the receive
lane passed it plain, so a line error in a word that the receive lane descrambled reaches the
far end as it came (specification, *Row word*, *Framing rules* and *Transmit scrambler*). It
is built on the updated kit from synthesis, with one set of hand-off views: synthesis, the
timing of every layout stage and the final extraction read the kit update's Liberty without
the banned cells and its raised wire capacitance, as sign-off's corners do, and there is no
kit-update ECO. The outline, every pin and every macro stay as in release 1.0.1, and
`make signoff` compares them with release 1.0.1's list (`runs/dropin_1.0.1.txt`). The
partition carries 103 clock gates of the power recovery of the specification's section
*Power design* (framing flag memories, the lanes' data stages, read data, enable-held
groups and the event counters), with its register port on the free clock. The top keeps
release 1.0.1's registers on the free clock apart from its ten event counters' gates,
because its clock trunk did not balance the row engine's gates (run 17); the power targets
of that section (24.9 mW a partition and 183.0 mW for the unit) are not pursued in this
build.

The top was rebuilt in run 18 on the same RTL, with the signal slew limit of 320 ps stated
for the whole level in its SDC (the partitions' views carry none at their pins), the
tree-stage setup repair to a 30 ps margin, and a closing step after the repair rounds
(`flow/close.tcl`: slew splits, a buffer beside clock pins over 57 ps at SS, and threshold
flavour swaps for setup, which change no wire). At commit aaf33e2, `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record` (run 18) gave SIGNOFF PASS at both levels and every own check
passed: the partition (28 checks; its layout is run 17's: setup +2.1 ps at SS, hold +3.8 ps
at FF, 26.46 mW, static drop 0.441%) and the top (29 checks; setup +19.9 ps at SS, hold
+5.2 ps at FF, no pin over the slew limit, worst 302.7 ps, 198.49 mW for the whole unit,
drop 1.705% on VDD and 2.043% on VSS), with flat timing +19.9 ps at SS and +5.2 ps of hold
at FF. The pending list `tb/pending` is empty. This build is a candidate, not a release: no
release has been named at it.

Release 1.0.1, with its closed and updated views, its kit-update ECO and its sign-off
configurations, stays buildable at its own commit: check out 3208498 and run
`make signoff NUM_CORES=10` and `make signoff-frozen NUM_CORES=10` there. Its ECO scripts,
the closed top's trunk-width stage and the two ECO sign-off configurations are kept in
`eco/release_1.0.1/`, outside the build and CI; they run at commit 3208498.

The RTL is frozen at commit 3d87820. After it, an RTL change needs a reason from a report,
a review or a failing test, written in its commit. Figures below name their run, and the
records are in `runs/`.

## Targets and results

Figures are those of run 18's `make signoff` at commit aaf33e2, unless the row says
otherwise. The partition's layout is run 17's (RTL of commit 73e5cff, flow of commit
4acffa1), unchanged since no input of its stages changed; the top's is run 18's, on the same
RTL. Release 1.0.1's figures are in its run 15 record.

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 30 ps | 941 ps, WNS >= 0 | partition +2.1 ps; top +19.9 ps; flat across both levels +19.9 ps at SS | run 18 |
| hold at FF, 8 ps | >= 0 | partition +3.8 ps; top +5.2 ps at FF, +26.1 ps at SS; flat across both levels +5.2 ps at FF, +22.4 ps at SS | run 18 |
| stream rate, workload bench run | >= 608.9 Gb/s | 609.07 Gb/s; all 12 bench runs pass, 16 of 16 items (top), 15 of 15 (partition) | run 18 |
| coverage | 90% of lines and branches | partition 99.7% and 98.3%, top 96.7% and 95.8% | run 18 |
| mutants caught | 85% of 30, 70% of 20 control | partition 100% and 100%, top 86.7% and 95% | run 18 |
| outline | strip 5 to 1 | top die 770.904 x 158.760 um, 4.86 to 1 (as release 1.0.1, checked by the drop-in list) | run 18 |
| partition utilisation (routed) | 54% | 54.02% at 100.872 x 150.12 um | run 17 |
| top channels | <= 12 um | 8.424 um between partitions, 10.800 um at both die edges; bands south and north of the partitions 4.320 um | run 18 |
| SLVT share per level | <= 28% | top 12 of 62,536 placed cells (0.02%); partition 1,121 of 47,158 (2.4%) | run 18 (partition run 17) |
| signal slew | 320 ps | partition 0 pins over; top 0 pins over, partition pins included, worst 302.7 ps at SS | run 18 |
| clock slew at TT | 60 ps | partition 56.0 ps; top 28.9 ps | run 18 |
| cells, whole unit | about 137,000 | 319,337 at synthesis (45,028 per partition, 49,169 top); 294,892 logic cells at sign-off, buffers and ties aside | run 18 |
| static IR drop, on the measured stream | 0.5% partition, 2.5% top | partition 0.441%; top VDD 1.705%, VSS 2.043% | run 18 |
| DRC and LVS | clean | drc 3 of 3 and LVS 7 of 7 at both levels (the deck on sampled windows) | run 18 |
| partition clock insertion at SS | about 150 ps | registers at 215.0 to 264.8 ps, mean 242.9 ps (flow); 226.2 ps at sign-off | run 17 |
| top clock insertion at SS | balanced to the partitions | registers 481.1 to 543.3 ps (flow) | run 18 |
| power at TT, measured stream of the workload run | no limit in this build; release 1.1's 24.9 mW and 183.0 mW deferred | partition 26.46 mW (5.31 mW clock); whole unit 198.49 mW (release 1.0.1: 29.30 and 215.29 mW) | run 18 |
| kit update | no banned cell | none in either level's final netlist | run 18 |
| drop-in for 1.0.1 | outline, pins and macros unchanged | all 2,811 lines of release 1.0.1's list equal at both levels | run 18 |
| row loop | <= 8 cycles | 7 register stages, also checked in CI | run 18 |

Figures rest on the typical-only SRAM Liberty, taken with a 10% derate.

## Open

* The top's margins after run 18 are thin as well: hold +5.2 ps at FF and the worst signal
  slew 302.7 ps of 320 ps. The top's closing step (`flow/close.tcl`) split no signal net and
  swapped no cell in run 18, since the repair rounds had met setup (+19.9 ps) and slew; those
  parts ran only on copies of run 17's routed top (setup from -25.9 to +23.1 ps by 82 swaps;
  slew misses over 304 ps from 26 to 1 in three passes, two of them with earlier versions of
  the script). Its clock part put one `BUFx12` beside three clock pins that a 73 um leaf wire
  on M3 had left at 66.2 ps at TT; that buffer is not balanced against the rest of the tree.
* The closing step repeats the lock, move and reroute frame of the repair rounds
  (`flow/eco.tcl`) rather than sharing it, since a change to the shared scripts would
  rebuild the partition.
* The partition's margins are thin: setup +2.1 ps at SS and hold +3.8 ps at FF at sign-off,
  clock slew 56.0 ps at TT against 60 ps.
* The power recovery of the specification's section *Power design* is not complete. The
  partition's gates are built (26.46 mW against 29.30 mW in release 1.0.1, target 24.9 mW),
  the top's row-engine, register-bus and configuration gates are not (the top's trunk did
  not balance them), and the design review's rows P1 to P5 stay open.
* A descrambled word that reads as a Scrambler State word is now covered whole by the
  transmit CRC32, so a receiver that finds the state field by block type counts one CRC32
  error in that metaframe (seen in the damaged_state_type and control_read_as_state runs,
  printed, not judged). A descrambled word that reads as a Diagnostic word still gets a
  CRC32 in bits 31:0, as before.
* The four line-error runs, sync_miss and counter_clear are extra bench runs: the bench
  check takes only the twelve runs of the designs' JSON, and sign-off notes that at a
  release the top's mutants by those twelve alone are 83.3% of all.
* Surviving mutants (CI at 03f4c1c): top 18 is a high counter bit (`base[16]`) that needs
  65,536 events. Top 16, 27 and 94 change only a gate's reset term in front of registers
  that have no reset, and top 21 inverts the clock of one flag memory gate, which moves the
  word's write by half a cycle with the same data; none can be seen in a simulation without
  delays.
* Sign-off's drc reads a sample of each die's windows (36 of 176 in the partition).
* The alignment assertions (`scripts/align_assert.sh`) never see two restarts near the
  16-cycle holdoff: the closest pair in the twelve bench runs is 40 cycles apart, across a
  core reset, and within one alignment 92. A holdoff shortened to 4 cycles alone passes
  them, so its bad case also counts overflows of a stale epoch.

## Hand-off views

`make views` writes one set of views of each level into `build/views/<level>`, from the
build on the updated kit; it wrote both levels' views of run 18's build (`make views
NUM_CORES=4`; the partition's are those of run 17's layout). Each Liberty view is written in an OpenROAD session of its own,
from an SDC without `set_driving_cell`. Chip integration notes are in
`doc/integration.rst`.

| View | Files | Written by |
|---|---|---|
| layout | `<level>.gds` | `flow/gds.py`, from the final DEF with the kit's and the partition's layouts |
| abstract | `<level>.lef` | `flow/abstract.tcl` |
| timing | `<level>_slow.lib`, `_typical.lib`, `_fast.lib` (SS, TT, FF) | `flow/abstract.tcl`, one corner a session |
| netlist | `<level>.v` | the final stage, without fill and tap cells |
| parasitics | `<level>.spef` | the final stage's extraction |
| constraints | `<level>.func.sdc`, `<level>.shift.sdc` | `constraints/` |

Release 1.0.1's views before and after the kit update are built at its own commit.

The views are written from an SDC without `set_driving_cell` and `set_load`, and each
clock pin's clock tree paths are written again from the clock latency with the partitions'
internal trees, which the timing model writer leaves out. The partition views are
optimistic for hold by up to 36 ps at outputs and 22 ps at inputs at SS (release 1.0.1);
`doc/integration.rst` gives the margins to carry.

## Own checks

The customer's targets that `signoff` does not measure have checks of their own, each shown
failing on a bad case under `tests/cases/`, in CI unless the case needs a routed layout.

| Check | Script | Where it runs |
|---|---|---|
| four-state reset simulation (Icarus), no control output unknown after reset | `scripts/reset_sim.sh` | CI, `make signoff` |
| alignment assertions bound into the twelve bench runs: no FIFO read while empty, restarts at least 16 cycles apart and never with a read | `scripts/align_assert.sh` | CI |
| scan shift through every chain of a written netlist | `scripts/scan_flush.sh` | CI (placed partition), `make signoff` (both levels) |
| row loop within 8 cycles | `scripts/check_row_loop.py` | CI, `make signoff` |
| floorplan and scan plan of the placed partition | `scripts/check_floorplan.tcl` | CI |
| flat timing across the hierarchy, SS and FF, both modes | `scripts/flat_timing.sh` | `make signoff`; run 18: setup +19.9 ps at SS, hold +22.4 ps at SS and +5.2 ps at FF |
| no cell banned by the kit update in a final netlist | `scripts/check_banned.py` | CI (bad case), `make signoff`; 0 at both levels (run 18) |
| drop-in: both levels' die and core, every pin shape and every macro (master, origin, orientation) as in release 1.0.1's list `runs/dropin_1.0.1.txt` | `scripts/dropin.sh` | CI (bad case), `make signoff` |
| routed utilisation, channels, aspect, SLVT share | `scripts/check_layout.tcl` | `make signoff` |
| hold optimism of the partition's Liberty views against its own timing at SS and FF, at the largest clock slew that the routed top gives the six partition pins (`scripts/partition_pin_slew.tcl`; it fails when that figure cannot be read), within the top flow's margins in `constraints/liu_top.func.sdc` | `scripts/view_margins.sh` | `make signoff`; its bad case needs the routed partition, so it runs by hand; run 18 at SS: least output ratio 0.904 for a derate of 0.86, largest input excess 23.3 ps of 26 ps; at FF 0.908 and 13.6 ps |

## Tools

The project needs the machine's sign-off command `signoff`, which judges every check; only
`SIGNOFF PASS` counts as signed off. It also uses OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`, asap7 platform), Yosys with `read_slang`, Verilator, Icarus, KLayout and
Python 3. `make model` needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks at both levels (beside the rest), the reset simulation, the alignment assertions, the flow through placement of the partition and synthesis of the top, the early constraint checks, the floorplan, scan flush and row-loop checks, and the bad cases of the own checks that need no routed layout |
| `make` or `make final` | both levels to GDS on the updated kit, the partition first and its views from its routed layout |
| `make signoff` | both levels to GDS, the whole `signoff run` of each level (the partition's beside the top's flow, the top's after it), and the own checks on that build: reset simulation, row loop, flat timing, layout checks, banned cells, drop-in, the scan flush of both levels and the partition views' margins |
| `make kit-update` | the kit update's banned-cell list, Liberty without those cells and raised wire capacitance (`setRC.tcl`, extraction rules) from the installed kit into `build/kit_update`; every stage from synthesis on reads them and runs this first |
| `make views` | hand-off views of both levels in `build/views/<level>`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC |
| `make place` | synthesis and placement of both levels |
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | `signoff` lock, design and bench checks of the top |
| `make reset-sim`, `make align-assert`, `make scan-flush` | the reset simulation; the alignment assertions; the scan flush of both levels' final netlists |
| `make model` | the Murphi models of the alignment protocol |
| `make activity` | per register group, the share of the workload run's measured-stream cycles in which its enable is low and in which it changes (`scripts/activity.sh`, groups in `scripts/activity_groups.txt`), an analysis, not a check |
| `make gate-cost` | the setup cost of clock gates on the power table's candidate registers, an estimate on both levels' final build (`scripts/gate_cost.tcl`), not a check |

Build results go to `build/`, which may be a link to a cache folder. The documents are in
`doc/`: the specification (`doc/plan.rst`), the interface reference (`doc/interface.rst`),
the port budgets (`doc/budgets.rst`), the review table (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`).
