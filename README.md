# Pediment-LIU

Pediment-LIU is a 12-lane Interlaken lane impairment unit for an interface tester. It sits in
one direction of an Interlaken link between the receive and transmit PHYs, aligns the twelve
53.125 Gb/s lanes, corrupts the control and framing words that the control processor
programs, rebuilds CRC24 and CRC32, delays each lane by 0 to 127 words, and passes one
twelve-word row per valid cycle (609 Gb/s of stream). It is implemented in the ASAP7 kit at
1.0625 GHz as six lane-pair partitions (`liu_lane_pair`) and the top (`liu_top`), with 24
SRAM macros.

![Top of the 1.0.1 candidate after the kit update (run 14)](runs/liu_top_route_run14.png)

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
`signoff/pending` is empty. The partition is the layout of runs 8 to 13; the top is run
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
**Release 1.1** is in progress: the power recovery by clock gating of the
specification's section *Power design*, as a drop-in for release 1.0.1 that must draw at
most 24.9 mW in a partition and 183.0 mW for the whole unit on the measured stream. It is
built on the updated kit from synthesis, with one set of hand-off views: synthesis, the
timing of every layout stage and the final extraction read the kit update's Liberty
without the banned cells and its raised wire capacitance, as sign-off's corners do, and
there is no kit-update ECO. The outline, every pin and every macro stay as in release
1.0.1, and `make signoff` compares them with release 1.0.1's list (`runs/dropin_1.0.1.txt`).
The RTL adds 106 clock gates to each partition and 106 at the top (framing flag memories,
the lanes' data stages, the row engine's stages, the register bus, configuration and
enable-held groups, and the event counters). On the locked testbench it passes every bench
run with the same results as release 1.0.1, the reset simulation, the alignment assertions,
coverage (partition 99.7% of lines and 98.3% of branches, top 97.0% and 96.0%) and the
mutant thresholds (partition 100% and 95% of control mutants, top 90% and 90%), in CI on a
clean clone of commit 95fdb39. So far only the partition has been built, through its clock
tree (run 16). Release 1.1 is not signed off. Release 1.0.1, with its closed and updated views, its kit-update ECO and
its sign-off configurations, stays buildable at its own commit: check out 3208498 and run
`make signoff NUM_CORES=10` and `make signoff-frozen NUM_CORES=10` there.

`make signoff NUM_CORES=10`
(run 10) gave SIGNOFF PASS for both levels after the kit update (`liu_lane_pair_eco`, 30
checks, and `liu_top_eco`, 31 checks), with power and drop over the whole workload run,
and every own check passed; the closed design passed its whole sign-off too (the
partition in run 8, the top in run 9). After it, the repair rounds of the layout flow are
started by make (commit 0231fec, run 11), power and static drop are judged on the measured
stream (commit 8ca041c, run 12), and both partition levels were signed off on that window
(run 13). A top rebuild does not repeat byte for byte across machines where its repair
stage fell back to a full reroute after DRT-1231 (a rebuild of release 1.0 from a clean
checkout elsewhere passed sign-off with other figures); the repair stage now retries such
a route in its own session first, which has not yet run.
The RTL is frozen at commit 3d87820. After it, an RTL change needs a reason from a report,
a review or a failing test, written in its commit. Figures below name their run, and the
records are in `runs/`.

## Targets and results

Figures are those of release 1.0.1 after the kit update (run 15 at 3208498, equal to run
14's), unless the row says otherwise. Release 1.1 has figures only from its partition's
placement and tree stage (run 16).

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 30 ps | 941 ps, WNS >= 0 | partition +13.4 ps; top +11.1 ps; flat across both levels +11.1 ps | runs 14, 15 |
| hold at FF, 8 ps | >= 0 | partition +9.3 ps; top +6.2 ps at FF, +27.5 ps at SS; flat across both levels +6.2 ps at FF, +25.4 ps at SS | runs 14, 15 |
| stream rate, workload bench run | >= 608.9 Gb/s | 609.07 Gb/s; all 12 bench runs pass, 16 of 16 items (top), 15 of 15 (partition) | runs 14, 15 |
| coverage | 90% of lines and branches | partition 99.6% and 98.1%, top 96.6% and 95.6% | runs 14, 15 |
| mutants caught | 85% of 30, 70% of 20 control | partition 96.7% and 100%, top 93.3% and 95% | runs 14, 15 |
| outline | strip 5 to 1 | top die 770.904 x 158.760 um, 4.86 to 1 | runs 6 to 10 |
| partition utilisation (routed) | 54% | 53.9% at 100.872 x 150.12 um | run 10 |
| top channels | <= 12 um | 8.424 um | run 10 |
| SLVT share per level | <= 28% | partition 727 of 50,157 cells (1.45%); top 15 of 72,773 (0.02%) | runs 14, 15 |
| signal slew | 320 ps | 0 pins over at both levels; worst 296.1 ps (partition) and 317.6 ps (top) at SS | runs 14, 15 |
| clock slew at TT | 60 ps | partition 47.3 ps; top 34.7 ps | runs 14, 15 |
| cells, whole unit | about 137,000 | 315,741 at synthesis (44,501 per partition, 48,735 top, run 2); 292,015 logic cells at sign-off, buffers and ties aside (run 10) | runs 2, 10 |
| static IR drop, on the measured stream | 0.5% partition, 2.5% top | partition VDD 0.478%, VSS 0.360%; top VDD 1.886%, VSS 2.261% (whole run, release 1.0: 1.443%, 1.729%) | runs 13, 14 |
| DRC and LVS | clean | clean at all four configurations with the 32 nm trunk (run 15); before it, the top with the 64 nm trunk had one M6.W.3 marker and a 96 nm try 26 M6 spacing misses (run 14); LVS clean, 0 opens and shorts (the deck on sampled windows) | runs 14, 15 |
| partition clock insertion at SS | about 150 ps | 214.9 ps mean at the registers, 200.5 ps in the timing view (closed layout, which the ECO left unchanged) | run 8 |
| top clock insertion at SS | balanced to the partitions | registers 435 to 490 ps, partition registers 456 to 488 ps (flow, closed layout) | run 9 |
| power at TT, measured stream of the workload run | release 1.1: partition <= 24.9 mW, whole unit <= 183.0 mW | 1.1 not yet measured; 1.0.1: partition 29.30 mW after the kit update, 29.04 mW closed; whole unit 215.29 mW after the kit update, 213.18 mW closed (whole run, release 1.0: 22.44 and 159.65 mW) | runs 13, 14 |
| kit update | no banned cell | 1.1: 0 in the partition's synthesis; 1.0.1: 0 at both levels, with 100% of the partition's 50,161 instances and 100.00% of the top's 72,777 unmoved by its ECO | runs 14, 15 |
| drop-in for 1.0.1 | outline, pins and macros unchanged | 1.1 partition: all 758 lines of its list equal after placement and after the tree stage; top not built | run 16 |
| row loop | <= 8 cycles | 7 register stages, also checked in CI | run 10 |

Figures rest on the typical-only SRAM Liberty, taken with a 10% derate.

## Open

* Release 1.1 has been built only through the partition's tree stage (run 16). There it
  stands at 55.6% of its core (8,115 um2), above the 7,814 to 7,959 um2 that the routed 54%
  target leaves: the gated tree has 858 buffers against 494, with 57 ps between the earliest
  and the latest register at SS against 28 ps, and more hold buffers follow from it. Its
  mean register arrival rose from 229.0 to 263.0 ps at SS, away from the planned 150 ps.
* The partition's three register-port gates miss setup on their enable from `reg_sel` by
  up to 30.4 ps after the tree stage, and by 41.1 ps with the counters' gates (flow,
  placement parasitics, run 16). They hold 76 flops that never change in the stream (about
  0.1 mW), so the port register should stay on the free clock or take a registered strobe.
* With the counters' gates the partition's tree stage inserted 2,670 hold buffers and left
  it at 55.8% before routing (run 16): the gated and free branches that talk to each other
  are not balanced through the gates yet.
* The routed repair stage's changes (no `repair_design` in its first round, slew repaired
  to 304 ps), the retry after DRT-1231 in the same session and the clock trunk at the
  layers' minimum width from the tree stage on have not yet run on a routed layout.
* `runs/signoff.csv` holds release 1.0.1's figures under `liu_lane_pair` and `liu_top`, and
  release 1.1 is meant to move the power figures, so its first whole sign-off will need
  `SIGNOFF_FLAGS=--record`; the `_eco` rows belong to release 1.0.1.
* Sign-off's drc reads 250 of the top's 1,248 windows, so the trunk segment ends of release
  1.0's top outside them were not seen; release 1.0.1's tops draw the trunk at 32 nm
  (run 15).
* Surviving mutants of release 1.1's RTL (CI at 95fdb39): top 17 is a high counter bit
  (`base[16]`) that needs 65,536 events, as in release 1.0.1. Top 90 (control) sets bit 8
  of pair 5's register port in a counter's clear decode, and the testbench does not clear
  that counter through such an address, so it is a listed miss. Top 15 and 94 and partition
  100 change only a gate's reset term in front of registers that have no reset, so the gate
  opens or closes in reset with nothing to observe. Top 21 inverts the clock of one flag
  memory gate, which moves the word's write by half a cycle with the same data and cannot
  be seen in a simulation without delays. Release 1.0.1's survivors were partition 14 and
  top 19 (counter bits) and top 15 and 108 (reasoning in
  `runs/run6_repair_and_whole_signoff.rst`).
* The alignment assertions (`scripts/align_assert.sh`) never see two restarts near the
  16-cycle holdoff: the closest pair in the twelve bench runs is 40 cycles apart, across a
  core reset, and within one alignment 92. A holdoff shortened to 4 cycles alone passes
  them, so its bad case also counts overflows of a stale epoch.

## Hand-off views

`make views` writes one set of views of each level into `build/views/<level>`, from the
build on the updated kit. Each Liberty view is written in an OpenROAD session of its own,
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
| row loop within 8 cycles | `scripts/check_row_loop.py` | CI |
| floorplan and scan plan of the placed partition | `scripts/check_floorplan.tcl` | CI |
| flat timing across the hierarchy, SS and FF, both modes | `scripts/flat_timing.sh` | `make signoff`; passed on release 1.0.1 (hold +25.4 ps at SS, +6.2 ps at FF, run 14) |
| no cell banned by the kit update in a final netlist | `scripts/check_banned.py` | CI (bad case), `make signoff`; 0 at both levels of release 1.0.1 (run 14) |
| drop-in: both levels' die and core, every pin shape and every macro (master, origin, orientation) as in release 1.0.1's list `runs/dropin_1.0.1.txt` | `scripts/dropin.sh` | CI (bad case), `make signoff` |
| routed utilisation, channels, aspect, SLVT share | `scripts/check_layout.tcl` | `make signoff` |
| hold optimism of the partition's Liberty views against its own timing at SS and FF, at the largest clock slew that the routed top gives the six partition pins (`scripts/partition_pin_slew.tcl`; it fails when that figure cannot be read), within the top flow's margins in `constraints/liu_top.func.sdc` | `scripts/view_margins.sh` | `make signoff`; its bad case needs the routed partition, so it runs by hand; release 1.0.1 at SS with its top's 27.0 ps: least output ratio 0.890 for a derate of 0.86, largest input excess 19.9 ps of 26 ps (run 16) |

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
