Run 8: an SLVT partition tree without dummy loads, and both levels rebuilt
=========================================================================

The machine was replaced before this run, and no build survived it, so both levels were
built again from a clean checkout. The partition was built in a second checkout at
d5886e8 (``make final-pair abstract-pair NUM_CORES=6``), whose scripts are those of
e910061 but for the repair stage. Its stages up to extraction were taken into the main
build, and make ran the stages after it again with the repair stage of ece2c9b. The top was built on that partition with ``make final-top
NUM_CORES=10``.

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
