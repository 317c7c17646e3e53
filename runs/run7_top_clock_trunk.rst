Run 7: the top's clock trunk, chains after pair 5, and the repair stage's route
==============================================================================

Run 7 rebuilt the top from its floorplan on run 6's partition views, with the flow of
abeed3e (``make final-top NUM_CORES=8`` in a second checkout of that commit, with copies of
the partition's build and of the top's netlist). Before it, run 6's routed top was streamed
without its repair stage and judged by a whole ``signoff run``.

.. image:: liu_top_grt_run7.png
   :width: 100%

Run 7's top at global route (third attempt): pairs 0 to 2 and 3 to 5, mirrored, with the
row engine between pairs 2 and 3 and the channels' registers beside the partitions.

Run 6's top without its repair stage
------------------------------------

Run 6's repair stage had been stopped unfinished. To judge the layout itself, its routed
database was filled, finished and streamed by the flow's own stage scripts in a scratch
folder (``5_2_route.odb`` taken as the repair stage's output), and ``signoff run`` judged
those files with the configuration as it stood at run 6 (``-j 6``, no ``--record``).

.. code-block:: text

   PASS  lock size structure design crossings grid bench placement parasitics corners coverage
         macros power gatesim exceptions constrained sdc routing mutants
   FAIL  lvs     fail pending/*: nothing fails under the pending row liu_top:lvs: remove the row
   OPEN  equiv   macros: 8 of 2190 macro inputs differ: u_pair3/scan_in[0] ...
   OPEN  rtl     macros (the same), registers: 606 undecided
   OPEN  slack   setup/func/SS: -39.7 ps, u_row_engine/t1_words[64] to t2_win_rule[0]; 14 endpoints
                 hold/func/FF: -43.5 ps, u_row_engine/t1_fields[360] to t2_inverted_words[627]; 219 endpoints
   OPEN  electrical  slew/func/SS: 26 pins over; worst u_row_engine/t1_fields[442] D 0.405 ns (at most 0.32)
   OPEN  clocks  slew/func/TT: 83.1 ps (at most 60), g_channel[0].u_data/q[35] CLK; 16 of 10562 pins over
   FAIL  ir      drop/VDD: 1.2457 % (at most 2.5), 8.72 mV at hold_pad23054 (543.294, 91.53)
                 drop/VSS: 1.2234 % (at most 2.5); fail pending/*: nothing fails under the pending row
   FAIL  drc     deck: ran 258 rules on 250 of 1248 windows, 0 violations; fail pending/*: (the same)
   OPEN  levels  liu_lane_pair: no run of its own has judged this GDS
   FAIL  record  power_mw 26.884, recorded as 154.76; setup_slack_ns -0.0397, recorded as -0.0020
   figures: power_mw=26.884 cell_area_um2=9579.2 wire_length_um=7.9731e+05 die_area_um2=1.2239e+05
   SIGNOFF FAIL liu_top (not signed off): 20 passed; failed: ir, drc, lvs, record; open: equiv,
            rtl, slack, clocks, electrical, levels

The whole run took 6,131 s, most of it in drc. The top's GDS from the mended
``flow/gds.py`` is clean in lvs and drc, and the static drop on run 6's bump points is
1.25% for VDD and 1.22% for VSS against 2.5%; those three failed only on their pending
rows, which are removed. The record check failed because the run was not recorded and its
figures differ from run 5's. Its power of 26.9 mW against run 5's 154.8 mW is not traced
yet; signoff notes that the partitions count only with what their Liberty views state. levels failed because the partition's whole run of run 6 had been
made in another output folder, so no report of its own names this GDS. The tie cells of run 6 took the
signal slew misses from 150 pins (worst 1.729 ns on the constant register-address nets) to
26 (worst 0.405 ns), and the smaller clusters with padding buffers at their loads took the
clock slew misses at TT from 225 pins (worst 263 ps) to 16 (worst 83 ps). Setup and hold
equal the flow's extraction (-39.7 ps and -43.5 ps), so that extraction can be trusted for
the decisions below.

The top's clock
---------------

Run 6's top clocked its registers 819 to 887 ps after the clock pin at SS: the tree
builder's stock root left the strip's ends about 100 ps behind its middle, and 250 padding
buffers then brought everything up to the latest. Cross-level paths had almost no common
clock path, so the 5% derate counted on about 850 ps at each end.

``flow/cts.tcl`` now builds the top's ``clk_core`` by hand down to the branches. A trunk of
placed BUFx16f buffers runs along the strip's middle row (y = 79.1 um), where every
partition's clock pin lies: the clock pin at the centre of the south edge feeds a root
buffer between pairs 2 and 3, which feeds one buffer in the channel east of pair 1 for
pins 0 to 2 and one west of pair 4 for pins 3 to 5, and these feed one buffer beside each
partition pin. Each pin is three buffers from the clock pin. The top's own registers form
five branches, tapped beside the pins of pairs 0, 1, 4 and 5 and at the root for the row
engine, and each register (and each clock gate and lockup latch) belongs to the branch
whose tap is nearest in x. The tree builder then builds only the listed nets: the five
branch taps, ``clk_cfg`` and the 20 gated nets. The trunk's nets carry a rule of double
width and spacing on M4 to M7. The padding that balances the top to the partitions stays,
and now adds 139 buffers instead of 237.

.. list-table:: Clock arrivals at SS after the tree stage (ps)
   :header-rows: 1

   * - Run
     - Top registers, min / mean / max
     - Partition pins
     - Partition registers (pin + 254.3)
   * - 6
     - 819.4 / 855.1 / 887.2
     - 585.0 to 608.5
     - 839.4 to 862.9
   * - 7
     - 498.8 / 539.2 / 557.3
     - 271.5 to 295.9
     - 525.8 to 550.2

On run 6's placed top (a trial of the same script) the tree stage ended at setup +24.6 ps
and hold +31.3 ps at SS, +11.0 ps at FF; run 7's ended at +17.2 ps, and +24.4 and +13.9 ps
(run 6: +6.5 ps setup, +10.3 ps hold at FF). Hold repair at this stage placed 3,188
buffers and 4,160 delay cells (run 6: 3,252 and 2,576). At FF the top's registers arrive
about 30 ps before the partitions' (328.6 mean against 345.7 to 363.2), because the
partitions' own trees slow down less from FF to SS than the top's branches; balanced at
SS, the paths from top to partition need that much hold at FF.

Global route moved the trunk. Its long nets (110 to 160 um) are estimated at the tree stage
with the M5 resistance that ``set_wire_rc -clock`` gives every clock net, and on the global
router's layers they came out faster:

.. list-table:: Partition pin arrivals at SS (ps)
   :header-rows: 1

   * - Pair
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - after the tree
     - 271.5
     - 287.8
     - 290.9
     - 295.9
     - 292.3
     - 277.4
   * - after global route
     - 219.0
     - 256.7
     - 255.6
     - 255.0
     - 270.4
     - 234.4

The west and east branches (pairs 0 and 5, and the registers beside them) now lead the row
engine's, which stayed at 533 ps. Global route ended at setup -86.0 ps at SS (run 6:
-70.4 ps) with hold met (+9.8 ps at FF; run 6: -35.0 ps). The worst setup path runs from
the core reset register ``top_rst_n`` in the row engine's branch, through 835 ps of
reset fan-out, to ``u_reg_master/transaction_rdata[20]`` at the west end, whose clock
arrives about 100 ps earlier than the launch; the other misses are of the same kind. The
next run should estimate the trunk on the layers it is routed on, or balance the branches
again on global-route parasitics, before the hold repair there.

Scan chains
-----------

The top's own core flops follow pair 5 on each of the 8 chains and end at ``scan_out[0..7]``,
now on the west edge (``flow/global_place.tcl``, ``stitch_top_chains`` in
``flow/scan_stitch.tcl``). Each chain takes an eighth of the top's flops by height (1,275
or 1,276) and runs east to west in columns of 5.4 um. A lockup latch (DLLx1, open while its
clock is low) follows pair 5 and each change of clock branch, 40 in all, listed under
``[[allow]]`` as latches. Every partition's ``scan_in`` is now wired as in the RTL, which
is what equiv and rtl compare. The first placement stopped on the 40 latches, which
stitching had left unplaced (DPL-0033); they are now placed beside pair 5's scan output or
at the flop that launches into them (abeed3e).

``scripts/scan_flush.sh liu_top --stage 3_place`` on run 7's placed top traced all nine
chains in the planned order (pairs 0 to 5, then the top) and passed: 6,915 to 6,922 flops
on the core chains and 358 on the ``clk_cfg`` chain, in 377 s. The core chains differ by
7 flops, because the top's longer segments went to the chains that the partitions already
make longer; the old stitching gave them to the others.

Detailed route
--------------

The first detailed route of run 7 took 12 passes in 2 h 10 min with other runs beside it
(22,125, 4,356, 3,971, 587, 211, 55, 45, 45, 39, 39, 39, 36 violations) and then held 36
violations of one kind:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 36.
   Viol/Layer          M5
   Rect Only           36

M5 allows only rectangles, and the trunk's rule gave its wires double width on M4 to M7;
where such a wire meets a via or a normal-width wire on M5, the shape is no longer a
rectangle. The route was stopped, because the later passes change only those markers. The
rule now doubles the width on M6 and M7 only and the spacing on M4 to M7 (b75a94c), and the top is being routed again from its tree stage.

The partition's insertion
-------------------------

The partition's tree has 254.3 ps of insertion at SS (from its timing view) against the
150 ps planned, four to five levels of LVT BUFx12. A trial of the tree stage on run 6's
placed partition, with SLVT BUFx12 buffers and an SLVT BUFx16f root and nothing else
changed (a copy of ``flow/cts.tcl``, not committed), gave:

.. list-table:: Partition registers' clock arrival after the tree stage (ps)
   :header-rows: 1

   * - Tree
     - SS min / mean / max
     - FF mean
     - Setup at SS
     - Hold at FF
   * - LVT (run 6)
     - 263.4 / 277.9 / 291.1
     - 159.6
     - +3.0
     - +7.3
   * - SLVT (trial)
     - 220.8 / 229.5 / 243.0
     - 143.4
     - +0.7
     - +10.9

That is 48 ps less at SS, with some 200 SLVT buffers against the 28% limit, and the FF to
SS ratio of the partition's tree (0.62) comes nearer the top's branches (0.61), which
would shrink the 30 ps by which the top's registers lead the partitions' at FF. It needs a
partition rebuild and new views before the top, and was not taken into run 7.

The repair stage after routing
------------------------------

On run 6's top the repair stage's first detailed route, over the kept wires, ended its
first pass with 2,562,713 violations and DRT-0206, and the full route that followed in the
same session started from that state (2,591,679 after its first pass). Extraction drops
the router's patches from the database in memory, so the stage now extracts in a stage of
its own (``5_3_extract``), and the repair stage reads that SPEF, repairs, removes the wires
of the nets that the repair touched and routes them among the kept wires; a full route in
a fresh session is the fallback (909db10). The same repair of run 6's routed top, in a
scratch folder at 4 threads beside other runs:

.. code-block:: text

   routed: setup -39.7 ps, hold -43.5 ps, 26 slew and 0 capacitance violations
   cells added, resized or moved: 698
   nets touched 1392, wires removed 729
   [INFO DRT-0199]   Number of violations = 1311.   (then 53, 36, 9, 9, 0)
   [INFO DRT-0267] cpu time = 05:50:46, elapsed time = 01:36:11
   routing violations 0
   repaired: setup -68.3 ps, hold -9.9 ps, 12 slew and 0 capacitance violations

The route of the touched nets converges, but its first two passes still visit the whole
die (48 and 45 minutes here), so it saves passes rather than time at this thread count.
The repair took hold from -43.5 to -9.9 ps and setup from -39.7 to -68.3 ps: the hold
buffers went in on the estimated parasitics of the nets they touch, and the setup repair
after them did not win the loss back. That repair belongs to a top whose clock matches
its estimate; run 6's did not.

Balancing again at global route
-------------------------------

Run 7's second attempt (flow of b75a94c) gave the trunk's rule double width only on M6 and
M7 and reached global route at -97.9 ps (TNS -13,345 ps), with the partition pins spread
from 233 to 280 ps at SS. Since the tree stage's estimate cannot give the trunk its routed
layers, the clock balancing is a shared procedure now (``flow/balance.tcl``) and the top's
global-route stage runs it once more on the routed parasitics, before its slew and hold
repairs: the needs are taken on the global router's parasitics, the buffers go in on
placement parasitics, and only their nets are routed again (0a19860). The third attempt,
from the tree stage on:

.. list-table:: Top at global route, flow's figures
   :header-rows: 1

   * - Attempt
     - Setup WNS / TNS at SS (ps)
     - Hold at FF (ps)
     - Partition pins at SS (ps)
     - Note
   * - run 6
     - -70.4 / -544.7
     - -35.0
     - 583.9 to 649.3
     - stock tree
   * - run 7, first
     - -86.0 / -2,694
     - +9.8
     - 219.0 to 270.4
     - trunk at double width on M4 to M7
   * - run 7, second
     - -97.9 / -13,345
     - +9.8
     - 233.1 to 280.2
     - double width on M6 and M7 only
   * - run 7, third
     - -4.1 / -7.6
     - +5.5 (+22.4 at SS)
     - 304.3 to 322.0
     - trunk balanced again at global route: 194 buffers

.. code-block:: text

   clk_core: 718 clock nets and pins to be padded up to 558.9 ps
   clock padding buffers 194 in 182 chains
   5_1_grt_balanced: slow setup wns -75.7 tns -1819.1, hold wns 7.5
   hold padding round 0: 546 endpoints, 449 delay cells
   5_1_grt: slow setup wns -4.1 tns -7.6, hold wns 22.4; fast hold wns 5.5
   clock clk_core slow registers 10244, arrival min 537.9 mean 559.0 max 589.0

The worst setup path left starts at a lockup latch (``scan_lockup_3_2`` to the scan input
of ``u_row_engine/t6_inverted_words[487]``), half a cycle, since the latch is open while
its clock is low. Sign-off's operating mode times it too: with ``scan_en`` held at 0 the
kit's scan flop still checks its SI pin (a session on the partition's run-6 rebuild at
global route reported setup and hold on SI pins under the sign-off constraints). The next is ``u_top_regs`` read data at -3.4 ps. The
congestion report lists 1,999 gcells (run 6: 2,345). This is the first top whose timing is
nearly met at global route, so its detailed route was started; it was stopped unfinished
for the landing, and the top has no routed database, final stage or sign-off from run 7.

Detailed route, repair and final stage
--------------------------------------

In a later session ``make final-top NUM_CORES=10`` (flow of 46d504d, the partition of run 6)
continued from global route. The detailed route ended with no violations after 54 minutes
(22,251 violations after the first pass, 4,443 after the second). On the flow's
extraction the routed top read +1.3 ps setup at SS, -0.6 ps hold at FF and 29 slew
violations, so the repair stage ran:

.. code-block:: text

   routed: setup 1.3 ps, hold -0.6 ps, 29 slew and 0 capacitance violations
   cells added, resized or moved: 48
   nets touched 95, wires removed 68
   repaired: setup 1.3 ps, hold 5.2 ps, 8 slew and 0 capacitance violations

The incremental route went from 1,125 violations to none. Fill, final stage and GDS
followed. A sign-off run of that top with ``--only
lock,structure,slack,electrical,clocks,equiv,levels`` (not recorded) passed lock,
structure (40 listed latches) and equiv, met setup and hold in both modes (it failed
only on the pending rows that described run 6), and failed electrical on 8 pins over the
320 ps slew limit at SS (worst 0.464 ns on ``u_row_engine/t5_words[550]$_DFF_P_/D``,
then 0.411 ns on ``u_row_engine/_18814_/B``; 2 pins at TT and FF). Clocks and levels had
not finished when the session ended. The machine was replaced before the next session,
so that build and its reports were lost; run 8 rebuilds both levels from a clean
checkout.

The 8 pins kept their slew through ``repair_design``, which works on its own wire
estimates. The repair stage now sizes the drivers of slew misses on the extracted
parasitics first, and hands over to a fresh round when misses remain (ece2c9b).

Not done
--------

* Clocks and levels were not judged, and no whole sign-off of run 7's top was made.
* Flat timing and the scan flush of the final top were started and cut off.
* The partition was not rebuilt; its SLVT tree trial is not in the flow.
* The top's own chain segments add to the partitions' longer chains (7 flops of spread).
