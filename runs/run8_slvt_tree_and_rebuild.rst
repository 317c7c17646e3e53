Run 8: an SLVT partition tree without dummy loads, and both levels rebuilt
==========================================================================

The machine was replaced before this run, and no build survived it, so both levels were
built again from a clean checkout. The partition was built in a second checkout with the
scripts of e910061 except the repair stage, which was still that of aa19596 (``make
final-pair abstract-pair NUM_CORES=6``). Its stages up to extraction were taken into the
main build, where make found their stamps current and ran the stages after them again
with the repair stage of ece2c9b. The top was built on that partition with ``make
final-top NUM_CORES=10`` at e910061. The flow files have not changed since, so every
figure below is of the flow at e910061.

.. image:: liu_lane_pair_route.png
   :width: 40%

Run 8's partition after routing.

Partition clock tree
--------------------

Run 6's partition clocked its registers 263 to 291 ps after the clock pin at SS, against the
150 ps that the plan allows, and its tree builder added 119 dummy loads, which extraction
leaves without parasitics. Flat timing also found 8 tie cells that scan stitching had left
driving nothing and 2 inverters on the unused register address bits 10 and 9. Three
changes:

* The partition's tree uses SLVT buffers (``BUFx12_ASAP7_75t_SL`` with a
  ``BUFx16f_ASAP7_75t_SL`` root), named by ``CTS_BUFFER`` and ``CTS_ROOT_BUFFER``. The top
  keeps its LVT buffers.
* Neither level's tree builder makes dummy loads.
* A sweep removes every cell whose outputs reach nothing, repeating until none is left, at
  the end of each floorplan and after scan stitching. It never removes registers, latches,
  clock gates or macros.

.. list-table:: Partition, run 6 against run 8
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 8
   * - register clock arrival at SS after the tree, min / mean / max
     - 263.4 / 277.9 / 291.1 ps
     - 217.8 / 229.0 / 246.2 ps
   * - register clock arrival at SS, extracted final layout
     - not recorded
     - 203.6 / 214.9 / 240.8 ps
   * - clock latency of the timing view, SS / TT / FF
     - 254.3 ps at SS
     - 200.5 / 158.7 / 139.8 ps
   * - setup at SS, hold at FF after the tree
     - +3.0, +7.3 ps
     - 0.0, +10.8 ps
   * - setup, hold on the flow's extraction of the final layout
     - +11.8, +7.8 ps
     - +18.0, +7.5 ps
   * - sign-off setup at SS, hold at FF
     - +18.8, +4.4 ps
     - +14.5, +9.1 ps
   * - clock-tree dummy loads
     - 119
     - 0
   * - drivers without parasitics in the final SPEF
     - 129
     - 0
   * - SLVT cells
     - 246 of 50,206 (0.49%)
     - 727 of 47,886 (1.5%)

The sweep removed 2 inverters at the floorplan and 8 ``BUFx2`` and 8 ``TIELOx1`` cells of
the unused scan outputs after stitching. The detailed route ended with no violations after
31 passes. ``signoff run --only lock,structure,slack,electrical,clocks`` on this partition
in the second checkout passed structure, electrical, slack and clocks (lock could not be
compared there); clock slew was 44.6 ps at TT against 60 ps.

At SS with the tool's default activity, ``report_power`` gave 59.8 mW and 0.485 mW of
leakage, and 58.75 mW and 0.362 mW with only the tree buffers put back to LVT in the same
session, so the SLVT tree costs about 0.12 mW of leakage.

The whole sign-off of this partition in the main build (``signoff run
signoff/liu_lane_pair.toml -j 4 --record``, 31 minutes) passed:

.. code-block:: text

   figures: bench_stream_gbps=609.07 synth_cells=44743 die_area_um2=15143 core_area_um2=14605
            cell_area_um2=6778 wire_length_um=2.7043e+05 power_mw=22.302 period_ns=0.941
            setup_slack_ns=0.014487 hold_slack_ns=0.009144 timed_endpoints=31474
   SIGNOFF PASS liu_lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
            faults, record

equiv, lvs, drc, ir and rtl pass with the sweep's removals.

Kit update on the partition
---------------------------

``make eco-pair NUM_CORES=4`` ran the kit update's ECO on this partition in 645 s. No
banned cell was in the closed partition, so none was replaced. With the raised wire
capacitance the closed layout read +13.7 ps setup at SS and +7.8 ps hold at FF, with no
slew or capacitance miss, and the ECO changed 2 cells, removed the wires of 3 nets and
routed them again with no violations.

Top
---

.. image:: liu_top_route.png
   :width: 100%

The top was built from its floorplan on this partition, from 14:31 to 16:21 at 10 threads.
The floorplan's sweep removed one ``TIEHIx1``. With the partition's shorter tree the top's
registers were balanced to earlier arrivals than in run 7:

.. code-block:: text

   4_cts:    clock clk_core slow registers 10244, arrival min 443.0 mean 499.1 max 576.3
   5_1_grt:  clock clk_core slow registers 10244, arrival min 527.0 mean 547.6 max 563.9
   6_final:  clock clk_core slow registers 10244, arrival min 481.4 mean 515.5 max 537.0
   6_final:  clock u_pair0/clk_core slow pin 319.4 internal 200.5 registers 519.9
   6_final:  clock u_pair5/clk_core slow pin 326.8 internal 200.5 registers 527.3

At global route the top read -36.5 ps setup at SS (TNS -155.0) and +7.0 ps hold at FF. The
worst path ran from ``top_rst_n`` through the synchronous reset's buffer tree (fanouts of
62, 37 and 26 with 134 to 149 ps of slew) into ``u_reg_master``. The top's global-route
stage repairs slew and pads hold but leaves setup to the repair stage after routing. The
detailed route ended with no violations after 10 passes (21,854 after the first), in
33 minutes.

The repair stage (ece2c9b) now starts on slew misses as well as hold misses, sizes the
drivers of the misses on the extracted parasitics first, and hands over to a new round in
a fresh session while misses remain:

.. code-block:: text

   round 1, routed: setup -43.7 ps, hold -4.8 ps, 31 slew and 0 capacitance violations
   slew sizing: 31 drivers, 31 resized, 0 buffered
   slew after sizing: 0 pins over the limit
   cells added, resized or moved: 58
   nets touched 116, wires removed 96
   round 1, repaired: setup -22.4 ps, hold 6.1 ps, 11 slew and 0 capacitance violations
   round 2, routed: setup -22.4 ps, hold 6.1 ps, 11 slew and 0 capacitance violations
   slew sizing: 11 drivers, 10 resized, 1 buffered
   nets touched 22, wires removed 21
   round 2, repaired: setup 4.5 ps, hold 6.1 ps, 0 slew and 0 capacitance violations

Round 1's ``repair_design``, which works on its own wire estimates, inserted 19 ``BUFx2``
buffers (``wire23235`` to ``wire23249``). Once routed, their nets were over the slew limit,
and one of them (511 ps at ``u_row_engine/_17841_/A``) carried the -22.4 ps path. Round 2
sized them on the extracted parasitics (``BUFx2`` to ``BUFx3`` up to ``BUFx10``), and its
setup repair then found no violation. Each incremental route took under 10 minutes. Round
1's ``repair_design`` is left in place for now. Skipping it when sizing has already
cleared every pin is the next change to try.

``signoff run --only lock,slack,electrical,clocks,levels,equiv -j 10`` on the final top
(not recorded) passed every item but the stale pending rows of run 6:

.. code-block:: text

   setup/func/SS: 0.004543 ns, u_reg_master/reg_wdata[28] to g_channel[5].u_data/q[28] D
   hold/func/FF: 0.000956 ns, u_cfg_stream/address[2] to u_cfg_cdc/held_address[4] D
   slew/func/SS: 0 pins over; worst u_row_engine/t5_words[625] D 0.3196 ns (at most 0.32)
   slew/func/TT (clocks): 29.327 ps (at most 60); 0 of 10602 pins over
   port_skew/func/SS/clk_core: 0.028958 ns (at most 0.04705)
   equiv: 6 of 6 items passed (compared with scan_en = 0)

With the rows of run 6 removed from ``signoff/pending``, the whole run on the same files
(``signoff run signoff/liu_top.toml -j 7 --record``, 60 minutes) passed:

.. code-block:: text

   ir      drop/VDD: 1.4343 % (at most 2.5), 10 mV at u_pair4 (599.736, 79.38)
           drop/VSS: 1.7183 % (at most 2.5), 12 mV at u_pair4 (599.928, 79.38)
   lvs     0 shorts; 0 of 65662 nets open
   drc     ran 258 rules, 3 of 3 items passed
   levels  build/signoff/liu_lane_pair/report.json says PASS
   figures: bench_stream_gbps=609.07 synth_cells=48659 die_area_um2=1.2239e+05
            cell_area_um2=9579.3 wire_length_um=7.9861e+05 power_mw=159.86 period_ns=0.941
            setup_slack_ns=0.004543 hold_slack_ns=0.000956 timed_endpoints=48412
   SIGNOFF PASS liu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's power now counts the six partitions of the same run (159.9 mW at TT on the
workload; run 6's top, with no partition run of its GDS, read 26.9 mW). The scan flush of
the final top passed (9 chains, 402 s), as did that of the final partition (8 chains,
109 s), and the layout check passed at both levels.

Kit update on the top
---------------------

``make eco-top NUM_CORES=8`` ran the kit update's ECO on run 8's top, with the partition's
ECO views, in 1,725 s. No banned cell was in the closed top. The raised wire capacitance
alone took the closed top to -24.5 ps setup at SS with 18 slew and capacitance misses. The
ECO's repair, which works on its own wire estimates before routing, inserted 42 buffers
and resized 15 cells, and once routed and extracted the top read worse:

.. code-block:: text

   eco_closed: slow setup -24.5 ps, hold 15.3 ps, 18 slew and capacitance misses
   [INFO RSZ-0038] Inserted 42 buffers in 112 nets.
   cells added, resized or moved 58, nets changed 99, wires removed 55
   routing violations 0
   6_final: slow setup -59.0 ps, hold 15.4 ps, 19 slew and capacitance misses
   6_final: fast setup 194.3 ps, hold 6.3 ps, 6 slew and capacitance misses
   final: banned instances 0

``signoff run signoff/liu_top_eco.toml --only lock,frozen,structure,slack,electrical``
(not recorded) passed lock, structure and the frozen table (pins, pin order, outline), and
failed slack (-59.0 ps setup at SS on 3 endpoints, ``u_reg_master/reg_wdata[36]`` to
``g_channel[5].u_data/q[36]``; hold +2.1 ps) and electrical (19 pins over the slew limit
at SS, worst 0.473 ns on ``u_row_engine/_13960_/B``).

This is the failure that round 1 of the frozen repair stage showed: buffers placed on
estimated wires come out over the limit once routed. The kit update's ECO needs the same
sizing on extracted parasitics and the same rounds in fresh sessions. The own checks pass
on it: no banned instance in either level's final netlist (``scripts/check_banned.py``),
and every closed instance left in place at both levels (``scripts/check_moved.py``: top
72,023 instances, 14 resized in place, 44 added; partition 50,161, 1 resized, 1 added).

Flat timing
-----------

``scripts/flat_timing.sh`` (2 sessions at a time) on run 8's final data found every driver
annotated (run 5: 891 without parasitics, from dummy loads and tie cells) and setup met,
but hold missed in both modes:

.. code-block:: text

   func.SS: setup: worst slack 4.5 ps; hold: worst slack -12.2 ps, total negative -662.3 ps
   func.FF: setup: worst slack 200.7 ps; hold: worst slack -3.0 ps, total negative -8.1 ps
   Startpoint: u_pair2/g_lane[1].u_rx/u_align_fifo/row_word[58]$_SDFFE_PN0P_
   Endpoint: u_row_engine/t1_fields[234]$_DFF_P_
                                -12.2   slack (VIOLATED)

The misses sit on the partitions' row outputs into the row engine's first stage. Sign-off,
which times each partition by its Liberty view, reads +12.9 ps at SS on the same path.
Sessions of the same path in both forms put all 25.1 ps on the launch side, inside the
view's arc from ``clk_core`` to ``row_out_b[58]``; the capture clock, CRPR and uncertainty
agree to 0.02 ps:

.. list-table:: Hold at SS, u_pair2 row_word[58] to u_row_engine/t1_fields[234] (ps)
   :header-rows: 1

   * - Element
     - Flat
     - Through the view
   * - top clock to the partition's clock pin driver
     - 245.9
     - 245.9
   * - that driver and its wire
     - 36.9
     - 29.9
   * - partition tree, CLK to QN, inverter, buffer
     - 241.1
     - 273.2 (one arc, early derated)
   * - data arrival at D
     - 523.9
     - 549.0
   * - slack
     - -12.2
     - +12.9

The view holds one arc per output, written from the latest arrival and without derate, so
the early derate at the top is applied to a late figure (15.1 ps of the gap). The arc also
carries the partition constraints' 4 fF output load, which ``flow/abstract.tcl`` lets in
(9.3 ps); a stubbed ``set_load`` took 10.0 ps off the arc. Over all partition outputs the
view's optimism for hold at SS is 20 to 32 ps. The FF miss (-3.0 ps,
``g_channel[5].u_data/q[6]`` into ``u_pair5/reg_wdata_q[6]``) is the input side of the same
fault: the view's hold arc carries no derate, and the clock pin no slew (9.4 ps). The
top's hold margins (10 ps at global route, 5 ps after routing) were set against the view,
so its repair saw nothing to fix. The flat check stays in ``signoff/pending``.

The fix, for the next run: write the views without the output load (as ``set_driving_cell``
already is), and give the top's flow an early derate on the partitions' view arcs, or a hold
margin at the partition pins, sized from these figures, so that the top's hold repair
covers what the single arc cannot carry.

Not done
--------

* The top's hold at the partition pins is not padded for the view's optimism, and the views
  still carry the output load.
* In the top's own views the ``clk_core`` min clock tree path exceeds its max at every
  corner (for example 416.1 against 283.0 ps at SS, rise). The timing model writer picks
  the extreme sink counting a partition's internal tree (its view's arc) but writes only
  the arrival at that partition's ``clk_core`` pin, so where a partition is the extreme
  sink its 169.7 to 200.5 ps of internal tree are left out: at SS the max rise should be
  483.5 ps (u_pair5, 283.0 + 200.5) and the min fall 454.5 ps (u_pair2, 284.8 + 169.7).
  The writer also runs without the SDC's derates. Rewriting the four values from
  ``report_clock_latency -include_internal_latency`` after the model is written gave
  exactly those two corrections at SS in a trial session; it is not in the flow yet.
* The top's kit-update ECO misses setup (-59.0 ps) and slew, and has no whole sign-off.
* ``make signoff`` was not run end to end; its parts were run one by one on this build.
