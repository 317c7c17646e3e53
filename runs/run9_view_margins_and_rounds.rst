Run 9: hold margins for the partition views, and repair rounds for setup
==========================================================================

Run 8's top passed its whole sign-off, but the project's flat timing, which reads both
levels' netlists and parasitics in one session, missed hold by 12.2 ps at SS and 3.0 ps at
FF across the partition boundary, where sign-off through the partition's Liberty view read
+12.9 ps. This run measures how far the views are optimistic, takes that back in the top's
layout flow, and rebuilds the top on the same partition layout (``make final-top
NUM_CORES=10`` at 9c55d8c, from 18:41). The partition's layout is run 8's; only its views
were written again.

.. image:: liu_top_route.png
   :width: 100%

Partition views
---------------

Two faults of the views were fixed in ``flow/abstract.tcl``:

* The partition's SDC puts 4 fF on every output. ``write_timing_model`` adds that load to
  each clock-to-output table, whose index is the load the user adds, so the arcs came out
  later than the partition drives a real load. ``set_load`` is now left out of the SDC
  while the views are written, as ``set_driving_cell`` already was. The path of run 8's
  worst flat miss (``u_pair2`` ``row_out_b[58]`` to ``u_row_engine/t1_fields[234]``) read
  +3.4 ps at SS in a session of run 8's top with the new view, against +12.9 ps with the
  old one.
* The timing model writer chooses a clock's extreme sink counting the tree inside a
  partition's view, but writes only the arrival at the partition's clock pin, so the top's
  own views had a ``clk_core`` min clock tree path above the max. The four values of each
  clock pin are now written again from ``report_clock_latency -include_internal_latency``
  without derates, as the writer has them. For the partition the values did not change
  (200.50 ps max rise at SS before and after); for the top see below.

What stays optimistic is measured, not fixed: each output has one clock-to-output arc,
written from its latest path without derates, and the input hold checks leave out the
derates and the clock's slew inside. A session of the partition alone, with the SDC's
derates, 1.44 fF on each output and the top's clock slew at the pin (50 ps at SS, 30 ps at
FF), was set against the views written from the same session:

.. list-table:: Partition view against the partition's own timing, run 8's layout
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - outputs: least ratio of earliest arrival to the view's arc (median)
     - 0.898 (0.916)
     - 0.899 (0.915)
   * - outputs: largest amount the arc exceeds the earliest arrival
     - 35.4 ps
     - 22.9 ps
   * - inputs: largest amount the hold requirement exceeds the view's check plus 8 ps
     - 21.1 ps (``scan_in[3]``)
     - 12.0 ps (``scan_in[3]``)
   * - inputs: least such amount (median)
     - 16.3 ps (18.4 ps)
     - 9.1 ps (10.3 ps)

The top's func SDC now gives the layout flow, and not sign-off, an early cell derate of 0.86
on the six partition instances and 34 ps of hold uncertainty at their clock pins, once the
tree is built; OpenSTA uses a pin's uncertainty in place of the clock's, so 34 ps stands
for the 8 ps of the clock and 26 ps for the views. With 0.86 the worst output keeps 11 ps
at SS and 7 ps at FF below its true earliest arrival, and 34 ps leaves 5 ps at SS over the
worst input. The views of the top are written without these margins. On run 8's routed top
the margins turned the flat misses into misses that the flow sees:

.. list-table:: Run 8's top through the new views, against flat timing
   :header-rows: 1

   * - Path
     - View, no margin
     - View, with margin
     - Flat
   * - ``u_pair2`` ``row_out_b[58]`` to ``u_row_engine/t1_fields[234]``, SS
     - +3.4 ps
     - -21.6 ps
     - -12.2 ps
   * - ``g_channel[5].u_data/q[6]`` to ``u_pair5`` ``reg_wdata[6]``, FF
     - +6.4 ps
     - -17.6 ps (32 ps)
     - -3.0 ps

In that session the margins raised the hold endpoints under 10 ps from 65 to 239 at SS and
from 46 to 1,023 at FF.

Top
---

The netlist and floorplan were run 8's, byte for byte; global placement differed, since
its timing reads the partition's new slow view. After the tree the flow found 4,452 hold
endpoints and inserted 5,151 hold buffers and 4,479 delay cells at register pins (run 8:
4,555, 4,694 and 3,918); setup was +13.3 ps at SS and hold +14.5 ps at FF on placement
estimates.

Global route read -55.0 ps setup at SS on one endpoint (TNS -55.0), a path inside the row
engine from ``u_row_engine/t1_valid`` through ``u_classify`` to ``u_row_engine/sync_row``,
with a 238 ps slew on the long net after ``place9035`` and two wire buffers; hold was
+2.0 ps at FF. The detailed route ended with no violations in 33 minutes.

.. code-block:: text

   round 1, routed: setup -33.7 ps, hold -4.0 ps, 28 slew and 0 capacitance violations
   slew sizing: 28 drivers, 28 resized, 0 buffered
   cells added, resized or moved: 85
   [ERROR DRT-1231] Pin u_row_engine/t2_inverted_words\[548\]$_DFF_P_/SE does not have access point
   [WARNING FLW-0022] incremental detailed route failed (DRT-1231), routing every net again
   (full route: 22,451 violations after the first pass, 0 at the end, 33 minutes)
   slow setup wns -14.1 tns -14.1, hold wns 4.3 tns 0.0
   fast setup wns 217.8 tns 0.0, hold wns 3.2 tns 0.0

The repair stage then stopped: its rounds went on only for slew and hold misses, and the
full route that replaces a failed incremental one did not hand over at all. Both now go on
to the next round when setup misses too (92f2b26 moved the round hand-over into
``next_round`` in ``flow/routed_repair.tcl``). Round 2 was started on round 1's database
with that script, as the stage now does by itself, and make's stamp of the stage was
written for the script it ran with:

.. code-block:: text

   round 2, routed: setup -14.1 ps, hold 3.2 ps, 10 slew and 0 capacitance violations
   slew sizing: 9 drivers, 9 resized, 0 buffered
   cells added, resized or moved: 14
   routing violations 0
   round 2, repaired: setup 7.6 ps, hold 5.2 ps, 0 slew and 0 capacitance violations

Flat timing of round 1's final layout (setup -14.1 ps inside the top) already passed hold:
+14.8 ps at SS and +3.2 ps at FF, against -12.2 and -3.0 ps in run 8, with no driver left
without parasitics.

Fill and the final stage ran again on round 2's database. On the final layout:

* Flat timing (``scripts/flat_timing.sh``, both netlists and SPEFs in one session, one
  corner a session) passed in both modes: setup +7.6 ps at SS, hold +16.3 ps at SS and
  +6.8 ps at FF, 0 drivers without parasitics. No partition boundary path is the worst any
  more.
* The scan flush of the final top passed its 9 chains in 283 s (chains 0 to 7 of 6,915 to
  6,922 flops through the six partitions and the top, chain 8 of the ``clk_cfg`` domain).
* ``scripts/check_layout.tcl`` passed: 72,900 cells, 13 of them SLVT (0.02%), channels as
  planned.

The whole sign-off (``signoff run signoff/liu_top.toml -j 7 --record``, 92f2b26) passed:

.. code-block:: text

   figures: bench_stream_gbps=609.07 synth_cells=48659 die_area_um2=1.2239e+05
            core_area_um2=1.2039e+05 cell_area_um2=9621.1 wire_length_um=7.9795e+05
            power_mw=158.65 period_ns=0.941 setup_slack_ns=0.007639 hold_slack_ns=0.006812
            timed_endpoints=48410 exceptions=18 excepted_endpoints=628 max_delays_ns=0.941
   SIGNOFF PASS liu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top sign-off, run 8 against run 9
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - setup at SS
     - +4.5 ps
     - +7.6 ps (``u_row_engine/t1_valid`` to ``u_row_engine/sync_row``)
   * - hold at FF / SS
     - +0.96 / +12.9 ps
     - +6.8 ps (scan link ``reg_rdata[70]`` to ``u_reg_master/transaction_rdata[7]`` SI) /
       +26.0 ps
   * - flat timing hold at SS / FF
     - -12.2 / -3.0 ps
     - +16.3 / +6.8 ps
   * - worst signal slew at SS
     - 319.6 ps
     - 318.5 ps (``place10121/Y``), limit 320 ps
   * - clock slew at TT; port skew at SS
     - 29.3 ps; 29.0 ps
     - 32.7 ps; 35.5 ps (limit 47.05 ps)
   * - static IR drop, VDD / VSS
     - 1.43% / 1.72%
     - 1.43% / 1.72%
   * - power, workload at TT
     - 159.86 mW
     - 158.65 mW

The top's own views were written by ``make views-before``. The clock pins' clock tree paths
as the writer gave them, and as written again:

.. list-table:: Top ``clk_core`` clock tree paths of run 9, underated (ps)
   :header-rows: 1

   * - Corner
     - Min rise / fall, written
     - Min rise / fall, rewritten
     - Max rise / fall, written
     - Max rise / fall, rewritten
   * - SS
     - 210.3 / 230.2
     - 367.1 / 399.9
     - 245.6 / 492.0
     - 446.1 / 492.0
   * - TT
     - 164.3 / 175.3
     - 290.3 / 308.1
     - 197.3 / 210.8
     - 355.9 / 377.4
   * - FF
     - 240.7 / 248.8
     - 240.7 / 248.8
     - 169.7 / 179.2
     - 309.5 / 324.6

The ``clk_cfg`` values, which no partition reaches, were left as written.

Kit update on both levels
-------------------------

The kit update's ECO (``flow/eco_kit.tcl``) now repairs as the frozen repair stage does:
it sizes the drivers of slew misses on the closed layout's extracted parasitics with the
raised capacitance, repairs setup by sizing and threshold swaps before any buffer, runs
``repair_design`` only for what sizing leaves, and goes on in rounds, each in a session of
its own that make starts while the last one names it (at most 3). Run 8's ECO of the top
had run ``repair_design`` on estimated wires first; its 42 buffers left -59.0 ps of setup
and 19 slew misses once routed. ``make eco NUM_CORES=8`` at bdf4637 on run 8's partition
and run 9's top:

.. code-block:: text

   liu_lane_pair
   round 1, extracted: setup 13.7 ps, hold 7.8 ps, 0 slew and 0 capacitance violations
   banned instances replaced 0
   cells added, resized or moved 0, nets changed 0, wires removed 0
   round 1, routed: setup 13.7 ps, hold 7.8 ps, 0 slew and 0 capacitance violations
   round 1 took 105 s

   liu_top
   round 1, extracted: setup -28.9 ps, hold 4.0 ps, 26 slew and 0 capacitance violations
   banned instances replaced 0
   round 1, slew drivers sized: setup -28.9 ps, hold 4.0 ps, 0 slew and 0 capacitance violations
   round 1, setup sized: setup 14.2 ps, hold 4.0 ps, 0 slew and 0 capacitance violations
   round 1, hold repaired: setup 14.2 ps, hold 6.0 ps, 0 slew and 0 capacitance violations
   cells added, resized or moved 33, nets changed 46
   round 1, routed: setup 16.2 ps, hold 5.7 ps, 1 slew and 0 capacitance violations
   round 1 took 1185 s
   round 2, slew drivers sized: setup 16.2 ps, hold 5.7 ps, 0 slew and 0 capacitance violations
   round 2, routed: setup 16.2 ps, hold 5.7 ps, 0 slew and 0 capacitance violations
   round 2 took 1245 s

Slack is at SS for setup and FF for hold, on the flow's extraction with the update's rules;
the top's hold includes the views' margin. ``scripts/check_banned.py`` found no banned
instance in either final netlist, and ``scripts/check_moved.py`` found every one of the
partition's 50,161 instances in place and 72,902 of the top's 72,906 (99.99%; 4 moved, 29
resized in place, 4 added).

The partition ECO's whole sign-off (``signoff run signoff/liu_lane_pair_eco.toml -j 4
--record``) passed:

.. code-block:: text

   figures: bench_stream_gbps=609.07 synth_cells=44743 die_area_um2=15143 core_area_um2=14605
            cell_area_um2=6778 wire_length_um=2.7043e+05 power_mw=22.438 period_ns=0.941
            setup_slack_ns=0.013399 hold_slack_ns=0.009321 timed_endpoints=31474
   SIGNOFF PASS liu_lane_pair_eco: 29 passed; not applicable: antenna, rebuilt, levels,
            faults, record

The own checks on the data after the update, as ``make signoff`` runs them, passed:
``scripts/check_layout.tcl`` at both levels, the scan flush of both ECO levels (partition
8 chains in 70 s, top 9 chains in 263 s), and flat timing in both modes (setup +16.2 ps at
SS, hold +19.7 ps at SS and +6.1 ps at FF).

The top ECO's whole sign-off (``signoff run signoff/liu_top_eco.toml -j 7 --record``, 35
minutes) passed, with the outline, ports, pins and pin order of the closed top unchanged:

.. code-block:: text

   figures: bench_stream_gbps=609.07 synth_cells=48659 die_area_um2=1.2239e+05
            core_area_um2=1.2039e+05 cell_area_um2=9622.2 wire_length_um=7.9787e+05
            power_mw=159.65 period_ns=0.941 setup_slack_ns=0.016207 hold_slack_ns=0.00606
            timed_endpoints=48410 exceptions=18 excepted_endpoints=628 max_delays_ns=0.941
   SIGNOFF PASS liu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +16.2 ps at SS (``u_row_engine/t1_valid`` to ``u_row_engine/sync_row``, as before the
update), hold +6.1 ps at FF and +26.5 ps at SS, worst signal slew 319.4 ps at SS, clock
slew 35.0 ps at TT, port skew 31.6 ps, static drop 1.44% on VDD and 1.73% on VSS. The
signoff pending list is empty.

Every part of ``make signoff`` has now passed on run 9's build, but one at a time and at
the commits named above; ``make signoff`` itself has not been run end to end at one
commit, so release 1.0 is not made.
