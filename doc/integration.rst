Pediment-LIU integration notes
==============================

Pediment-LIU is the 12-lane Interlaken lane impairment unit that the chip places in one
direction of its Interlaken link, with the receive PHY on its south side and the transmit
PHY on its north side. The chip instantiates the top ``liu_top`` alone. The top holds six
copies of the hardened partition ``liu_lane_pair`` (``u_pair0`` to ``u_pair5``), and the
partition is handed off with it because the top's views and GDS are built on the
partition's. The behaviour at the ports is specified in the Interface specification, and
the port budgets are derived in Timing budgets.

Release 1.0 (commit 5d07351) is signed off. ``make signoff`` at that commit
(run 10) passed the whole sign-off of both levels after the kit update, with 30 checks for
the partition and 31 for the top, and every own check of the project. Run 8 rebuilt both
levels from a clean checkout, run 9 rebuilt the top on run 8's partition layout and took
both levels through the kit-update ECO, and run 10 judged that build. The closed partition
of run 8 passed its whole sign-off with 28 checks and the closed top of run 9 with 29. The
figures below come from the runs in the table, and each one names its run. Figures of
earlier runs are given as history where no later figure exists.

Release 1.1 takes the place of release 1.0.1 in the chip without any change at its
boundary. It adds clock gates for power (Pediment-LIU specification, section *Power
design*) and is built on the updated kit from synthesis, so it has one set of views, and
the kit-update ECO and the views before the update belong to release 1.0.1 alone. Its
outline, every pin shape and every macro's master, origin and orientation are those of
release 1.0.1: ``runs/dropin_1.0.1.txt`` lists them from release 1.0.1's build after the
kit update, and ``make signoff`` compares both levels of the new build with that list
(``scripts/dropin.sh``). Release 1.1 is not yet signed off, so the figures below are those
of releases 1.0 and 1.0.1.

.. list-table:: Runs named in these notes
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
   * - 5
     - partition
     - GDS and whole sign-off, superseded by run 6
   * - 6
     - partition
     - GDS, views and whole sign-off (``make final-pair abstract-pair``), superseded by
       run 8
   * - 6
     - top
     - detailed route, judged by a whole sign-off without its repair stage
   * - 7
     - top
     - global route (third attempt), the stage that these notes cite. No build of run 7
       survived the replacement of the machine.
   * - 8
     - partition
     - GDS, views and whole sign-off, passed (``make final-pair abstract-pair``)
   * - 8
     - top
     - GDS, views and whole sign-off, passed (``make final-top``), superseded by run 9
   * - 9
     - top
     - GDS, views and whole sign-off, passed (``make final-top`` on run 8's partition,
       whose views were written again without ``set_load`` and with their clock tree
       paths rewritten)
   * - kit-update ECO
     - partition
     - ``make eco-pair`` on run 8's partition, whole sign-off passed
   * - kit-update ECO
     - top
     - ``make eco-top`` on run 9's top, whole sign-off passed
   * - 10
     - both
     - ``make signoff`` at the release commit, both ECO levels' whole sign-off and the
       own checks passed, no layout stage run
   * - 11
     - both
     - the repair rounds started by make (0231fec), the changed stages run again with
       byte-identical databases, and ``make signoff`` passed again

.. list-table:: Sign-off figures of runs 8 to 10
   :header-rows: 1

   * - Figure
     - Partition (run 8)
     - Partition after the ECO (run 10)
     - Top (run 9)
     - Top after the ECO (run 10)
   * - setup at SS
     - +14.5 ps
     - +13.4 ps
     - +7.6 ps
     - +16.2 ps
   * - hold at FF
     - +9.1 ps
     - +9.3 ps
     - +6.8 ps
     - +6.1 ps
   * - power, workload at TT
     - 22.302 mW
     - 22.438 mW
     - 158.65 mW, partitions included
     - 159.65 mW, partitions included
   * - verdict
     - pass, 28 checks
     - pass, 30 checks
     - pass, 29 checks
     - pass, 31 checks

In run 9 the top's worst setup path runs from ``u_row_engine/t1_valid`` to
``u_row_engine/sync_row``, and its worst hold path at FF is the scan link from
``reg_rdata[70]`` to the scan input of ``u_reg_master/transaction_rdata[7]``. Its hold is
+26.0 ps at SS. No signal pin exceeds the 320 ps slew limit, and the worst reads 318.5 ps
at SS (``place10121/Y``). After the ECO the same paths are the worst for setup and for
hold at FF, hold at SS is +26.5 ps, and the worst slew is 319.4 ps (``place10023/Y``,
run 10). The equivalence check passes with ``scan_en`` at 0. The sign-off
benches of both levels stream 609.07 Gb/s.

Outline
-------

Both outlines are those of run 6, and runs 7 to 9 were built on the same floorplans. The
core lies 1.08 um inside the die on all sides at both levels.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Width to height
     - Signal layers
     - Clock layers
     - Utilisation
   * - ``liu_lane_pair``
     - 100.872 x 150.12
     - 98.712 x 147.96
     - 0.67 to 1
     - M2 to M5
     - M4 to M5
     - 53.88% routed (run 6)
   * - ``liu_top``
     - 770.904 x 158.76
     - 768.744 x 156.6
     - 4.86 to 1
     - M2 to M7
     - M4 to M7
     - 83.7% routed, partitions included (run 9)

M8 and M9 carry only power. The partition's LEF blocks M1 to M5 over its outline, so the
top's signals cross the partitions on M6 and M7 only. The row bus runs on M6 over the
inner pairs.

The partitions stand in one row 4.32 um above the south edge and 4.32 um below the north
edge. These two bands hold the top's port buffers. Pairs 0 to 2 are placed R0 and pairs 3
to 5 mirrored (MY), so the centre-facing edge of each partition, which carries its row
bus, alignment, register bus, clock and reset pins, faces the row engine.

.. list-table:: Regions of the top, west to east (runs 7 to 9)
   :header-rows: 1

   * - Region
     - x (um)
     - Width (um)
     - Orientation
     - Lanes (slot A, slot B)
   * - configuration region
     - 0 to 10.8
     - 10.8
     -
     -
   * - ``u_pair0``
     - 10.8 to 111.672
     - 100.872
     - R0
     - 0, 1
   * - channel
     - 111.672 to 120.096
     - 8.424
     -
     -
   * - ``u_pair1``
     - 120.096 to 220.968
     - 100.872
     - R0
     - 2, 3
   * - channel
     - 220.968 to 229.392
     - 8.424
     -
     -
   * - ``u_pair2``
     - 229.392 to 330.264
     - 100.872
     - R0
     - 4, 5
   * - row-engine region
     - 330.264 to 440.64
     - 110.376
     -
     -
   * - ``u_pair3``
     - 440.64 to 541.512
     - 100.872
     - MY
     - 7, 6
   * - channel
     - 541.512 to 549.936
     - 8.424
     -
     -
   * - ``u_pair4``
     - 549.936 to 650.808
     - 100.872
     - MY
     - 9, 8
   * - channel
     - 650.808 to 659.232
     - 8.424
     -
     -
   * - ``u_pair5``
     - 659.232 to 760.104
     - 100.872
     - MY
     - 11, 10
   * - end band
     - 760.104 to 770.904
     - 10.8
     -
     -

All partitions span y = 4.32 to 154.44 um. The channels hold the row-bus, register-bus
and reset pipeline flops, the scan links and port buffers, as the specification describes
in its section *Floorplan*.

Pins
----

Top
~~~

The top's pins lie on the south, north and west edges, and the east edge has none. The
positions below are those of the floorplan of runs 7 to 9. Lane pins are 0.024 x 0.192 um
on M5, and each stands straight south (``rx``) or north (``tx``) of the partition pin that
it feeds, bit for bit. The order of the bits within a lane therefore follows the
orientation of its partition, and it reverses in the mirrored pairs 3 to 5.
``tx_lane<N>_*`` stand on the north edge at the same x as ``rx_lane<N>_*`` on the south
edge.

.. list-table:: South and north edges, west to east (x in um)
   :header-rows: 1

   * - Ports
     - Partition slot
     - West end
     - East end
     - Order, west to east
   * - lane 0
     - ``u_pair0`` A
     - 22.524
     - 59.964
     - ``data[0]`` to ``data[66]``, ``valid``
   * - lane 1
     - ``u_pair0`` B
     - 71.868
     - 109.308
     - ``data[0]`` to ``data[66]``, ``valid``
   * - lane 2
     - ``u_pair1`` A
     - 131.820
     - 169.260
     - ``data[0]`` to ``data[66]``, ``valid``
   * - lane 3
     - ``u_pair1`` B
     - 181.164
     - 218.604
     - ``data[0]`` to ``data[66]``, ``valid``
   * - lane 4
     - ``u_pair2`` A
     - 241.116
     - 278.556
     - ``data[0]`` to ``data[66]``, ``valid``
   * - lane 5
     - ``u_pair2`` B
     - 290.460
     - 327.900
     - ``data[0]`` to ``data[66]``, ``valid``
   * - ``clk_core``, ``rst_core_n`` (south edge only)
     -
     - 385.212
     - 385.692
     - ``clk_core``, ``rst_core_n``
   * - lane 6
     - ``u_pair3`` B
     - 443.004
     - 480.444
     - ``valid``, ``data[66]`` to ``data[0]``
   * - lane 7
     - ``u_pair3`` A
     - 492.348
     - 529.788
     - ``valid``, ``data[66]`` to ``data[0]``
   * - lane 8
     - ``u_pair4`` B
     - 552.300
     - 589.740
     - ``valid``, ``data[66]`` to ``data[0]``
   * - lane 9
     - ``u_pair4`` A
     - 601.644
     - 639.084
     - ``valid``, ``data[66]`` to ``data[0]``
   * - lane 10
     - ``u_pair5`` B
     - 661.596
     - 699.036
     - ``valid``, ``data[66]`` to ``data[0]``
   * - lane 11
     - ``u_pair5`` A
     - 710.940
     - 748.380
     - ``valid``, ``data[66]`` to ``data[0]``

The west edge carries the configuration stream, its clock and reset and the scan ports,
spread evenly between y = 6 and 152.76 um as 0.192 x 0.024 um pins on M4.

.. list-table:: West edge, south to north (y in um)
   :header-rows: 1

   * - Ports, in order
     - From
     - To
   * - ``clk_cfg``, ``rst_cfg_n``
     - 6.492
     - 7.404
   * - ``cfg_in_tdata[0]`` to ``cfg_in_tdata[63]``, ``cfg_in_tlast``, ``cfg_in_tready``,
       ``cfg_in_tvalid``
     - 8.364
     - 70.860
   * - ``cfg_out_tdata[0]`` to ``cfg_out_tdata[63]``, ``cfg_out_tlast``,
       ``cfg_out_tready``, ``cfg_out_tvalid``
     - 71.820
     - 134.316
   * - ``scan_en``
     - 135.228
     - 135.228
   * - ``scan_in[0]`` to ``scan_in[8]``
     - 136.188
     - 143.772
   * - ``scan_out[0]`` to ``scan_out[8]``
     - 144.732
     - 152.268

Partition as the top sees it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The positions below are those of run 6's partition LEF, in the partition's R0
coordinates. The receive pins are on the south edge and the transmit pins on the north
edge, both on M5. In R0 the centre-facing edge is the east edge. In the mirrored pairs it
is the west edge, and the x order along the south and north edges reverses, while the y
positions stay as listed. In the top, y is 4.32 um larger.

.. list-table:: Partition pins, south and north edges, west to east in R0 (x in um)
   :header-rows: 1

   * - Edge
     - Ports, in order
     - From
     - To
   * - south
     - ``rx_a_data[0]`` to ``rx_a_data[66]``, ``rx_a_valid``
     - 11.724
     - 49.164
   * - south
     - ``rx_b_data[0]`` to ``rx_b_data[66]``, ``rx_b_valid``
     - 61.068
     - 98.508
   * - north
     - ``tx_a_data[0]`` to ``tx_a_data[66]``, ``tx_a_valid``
     - 11.724
     - 49.164
   * - north
     - ``tx_b_data[0]`` to ``tx_b_data[66]``, ``tx_b_valid``
     - 61.068
     - 98.508

.. list-table:: Partition pins, centre-facing edge on M4, south to north (y in um)
   :header-rows: 1

   * - Ports, in order
     - From
     - To
   * - ``aln_epoch``, ``aln_lock[0:1]``, ``aln_overflow[0:1]``, ``aln_push[0:1]``,
       ``aln_read``, ``aln_restart``
     - 2.508
     - 10.524
   * - ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
     - 11.532
     - 27.612
   * - ``row_out_a[0]`` to ``row_out_a[66]``, ``row_out_b[0]`` to ``row_out_b[66]``,
       ``row_out_valid``
     - 29.292
     - 73.884
   * - ``clk_core``
     - 74.796
     - 74.796
   * - ``rst_n``
     - 75.324
     - 75.324
   * - ``row_in_valid``, ``row_in_a[0]`` to ``row_in_a[66]``, ``row_in_b[0]`` to
       ``row_in_b[66]``
     - 76.188
     - 115.308
   * - ``reg_sel``, ``reg_write``, ``reg_read``, ``reg_addr[0]`` to ``reg_addr[11]``,
       ``reg_wdata[0]`` to ``reg_wdata[63]``, ``reg_rdata[0]`` to ``reg_rdata[63]``,
       ``reg_rvalid``
     - 116.556
     - 147.996

Clocks and resets
-----------------

.. list-table:: Clock and reset entry at the top
   :header-rows: 1

   * - Port
     - Edge and position (um)
     - Taken by
   * - ``clk_core``
     - south, x = 385.212
     - the clock trunk below
   * - ``rst_core_n``
     - south, x = 385.692
     - a two-flop synchroniser (``liu_reset_sync``), then the reset pipeline of one
       common stage and one stage per destination. The last stage of each partition's
       ``rst_n`` stands in the channel beside it.
   * - ``clk_cfg``
     - west, y = 6.492
     - a separate tree for the 358 ``clk_cfg`` registers
   * - ``rst_cfg_n``
     - west, y = 7.404
     - a two-flop synchroniser in ``clk_cfg``

Both resets are asynchronous to both clocks. The SDC bounds each to 941 ps from its port
to its synchroniser, ignoring clock latency, with no hold check. The reset length and what
the ports show during a reset are given in the Interface specification, section *Reset*.

Clock trunk
~~~~~~~~~~~

The partitions' ``clk_core`` pins lie on the strip's middle row (y = 79.1 um in the top),
and the top's ``clk_core`` is built by hand along that row as a trunk of placed
``BUFx16f_ASAP7_75t_L`` buffers. The clock pin feeds a root buffer midway between pairs 2
and 3 (x = 385.5 um). The root feeds one buffer in the channel east of pair 1 for pins 0 to
2 and one in the channel west of pair 4 for pins 3 to 5, and these feed one buffer 4.2 um
beside each partition pin, on the side away from its partition. Each partition pin is
therefore three buffers from the clock pin. The top's registers form five branches, tapped
by ``BUFx12_ASAP7_75t_L`` buffers beside the pins of pairs 0, 1, 4 and 5 and at the root for
the row engine. Each register and clock gate hangs from the tap nearest in x, and a lockup
latch takes the clock of the register that drives it. The trunk's nets are routed at double
spacing on M4 to M7, at the layers' minimum width. On M6 and M7 the LEF's width table allows
only 32, 160, 288, 416 and 544 nm, and the deck's M6.W.3 and M7.W.3 reject even multiples of
the minimum. Release 1.0.1's tree stage drew those wires at 64 nm, and its top after the kit
update narrowed them to 32 nm in a stage of its own once sign-off's drc had found one such
segment end (run 14), and so did its closed top (run 15). Release 1.1 builds them at 32 nm from the tree stage on. The
extraction reads the trunk at the default width whatever the rule, so the timing figures of
every run took it at 32 nm. Padding buffers balance the top's
registers to the partitions' pin latency plus their internal insertion, first at the tree
stage and again on global-route parasitics (152 buffers in 145 chains at run 9's global
route). Since run 8 the partition's own tree uses SLVT buffers (``BUFx12_ASAP7_75t_SL``
with a ``BUFx16f_ASAP7_75t_SL`` root), while the top's trunk and taps keep their LVT
buffers.

Latencies
~~~~~~~~~

The partition's Liberty views carry its clock insertion on the ``clk_core`` pin as clock
tree path arcs. The views were written with the source latency set to 0, so the figures
count from the pin. Run 9 wrote the views of run 8's partition again, and the values did
not change.

.. list-table:: Partition ``clk_core`` pin in the views of run 9, run 8's layout
   :header-rows: 1

   * - View
     - Pin capacitance (fF)
     - Min clock tree path, rise / fall (ps)
     - Max clock tree path, rise / fall (ps)
   * - slow (SS, 0.63 V, 100 C)
     - 15.07
     - 156.7 / 169.7
     - 200.5 / 210.8
   * - typical (TT, 0.70 V, 25 C)
     - 15.46
     - 126.0 / 132.8
     - 158.7 / 166.5
   * - fast (FF, 0.77 V, 0 C)
     - 16.06
     - 109.6 / 113.6
     - 139.8 / 145.4

The planned insertion was about 150 ps at SS. Run 8's tree gives 200.5 ps, against
254.3 ps in the views of run 6. The flow's arrivals inside the partition, measured on its
extracted final layout, reach 240.8 ps at SS and so lie partly beyond the max arc.

.. list-table:: Partition clock arrivals of run 8 from its pin, flow's figures (ps)
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - registers, min / mean / max
     - 203.6 / 214.9 / 240.8
     - 130.8 / 138.5 / 152.3
   * - SRAM clock pins
     - 227.0 to 235.4
     - 146.7 to 157.3

The top's Liberty views of run 9 are written, and their clock pins have the capacitances
below.

.. list-table:: Top clock pins in the views of run 9, capacitance (fF)
   :header-rows: 1

   * - Pin
     - slow
     - typical
     - fast
   * - ``clk_core``
     - 11.56
     - 11.74
     - 12.02
   * - ``clk_cfg``
     - 8.50
     - 8.59
     - 8.73

The top's ``clk_core`` feeds its own registers and the six partition pins, whose internal
insertion lies in the partition's view. The timing model writer chooses the extreme sink
counting that internal insertion, but writes only the arrival at the partition's pin, so
in run 8's views the ``clk_core`` min clock tree path exceeded the max at every corner.
``flow/abstract.tcl`` therefore writes the four clock tree path values of each clock pin
again from ``report_clock_latency`` with the internal latency, at both levels. The
``clk_core`` values below are the rewritten ones, and the ``clk_cfg`` values, which reach
no partition, are as the writer gave them. Like the partition's, they are written without
the 5% derates.

.. list-table:: Top clock tree path arcs in the views of run 9, rise / fall (ps)
   :header-rows: 1

   * - Pin
     - View
     - Min
     - Max
   * - ``clk_cfg``
     - slow
     - 152.6 / 170.3
     - 172.4 / 188.5
   * - ``clk_cfg``
     - typical
     - 116.1 / 123.8
     - 137.3 / 147.8
   * - ``clk_cfg``
     - fast
     - 94.7 / 98.3
     - 117.0 / 124.4
   * - ``clk_core``
     - slow
     - 367.1 / 399.9
     - 446.1 / 492.0
   * - ``clk_core``
     - typical
     - 290.3 / 308.1
     - 355.9 / 377.4
   * - ``clk_core``
     - fast
     - 240.7 / 248.8
     - 309.5 / 324.6

The flow's arrivals below are measured from the ``clk_core`` and ``clk_cfg`` pins on the
top's extracted final layout. Inside each partition the flow adds the max arc of the
partition's view (200.5 ps at SS, 139.8 ps at FF) to the arrival at its pin.

.. list-table:: Top clock arrivals of run 9, flow's figures on the final layout (ps)
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - top ``clk_core`` registers, min / mean / max
     - 434.6 / 472.2 / 489.6
     - 270.4 / 283.5 / 304.8
   * - partition ``clk_core`` pins
     - 255.9 to 287.3
     - 158.7 to 188.2
   * - partition registers, pin and view
     - 456.4 to 487.8
     - 298.5 to 328.0
   * - ``clk_cfg`` registers, min / mean / max
     - 192.0 / 196.8 / 206.1
     - 111.0 / 117.0 / 131.4

Sign-off computes its own mean arrival at the top's registers, and the port budgets count
from it (see Port budgets below).

.. list-table:: Mean clock arrival at the top's registers, sign-off of run 9 (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 443.1
     - 329.4
     - 266.5
   * - ``clk_cfg``
     - 184.2
     - 136.2
     - 109.7

In the whole sign-off of run 9 the top's clock slew was 32.7 ps at TT against a limit of
60 ps. The port skew check read 35.5 ps for ``clk_core`` at SS against 47.05 ps, and 4.3 ps
for ``clk_cfg`` against 160 ps.

Power
-----

.. list-table:: Supply pins
   :header-rows: 1

   * - Level
     - Nets
     - Pins
   * - ``liu_lane_pair``
     - ``VDD``, ``VSS``
     - M5 straps over the core height, 0.12 um wide, 19 of each net on a 5.4 um pitch,
       each ``VSS`` strap 0.072 um west of its ``VDD`` strap (run 6 LEF)
   * - ``liu_top``
     - ``VDD``, ``VSS``
     - M9 straps, 1.6 um wide and 1.4 um apart, each net on a 6.0 um pitch

The partition takes its supply over its M5 straps, where the top's M6 straps join them.
Inside, the partition has only M1 and M2 rails below the straps, and its SRAMs connect
from their M4 supply bars to M5.

.. list-table:: Grid layers (um)
   :header-rows: 1

   * - Layer
     - Level
     - Width
     - Spacing
     - Pitch of one net
     - Offset
   * - M1, M2
     - both
     - 0.018
     - rails on the cell rows
     - 0.54
     - 0
   * - M5
     - both
     - 0.12
     - 0.072
     - 5.4
     - 1.2
   * - M6
     - top
     - 0.288
     - 0.096
     - 5.4
     - 1.5
   * - M7
     - top
     - 0.544
     - 0.096
     - 5.4
     - 2.0
   * - M8
     - top
     - 1.6
     - 1.4
     - 6.0
     - 2.0
   * - M9
     - top
     - 1.6
     - 1.4
     - 6.0
     - 2.0

M6 keeps the 5.4 um pitch because the row bus runs on it.

Bump assumption
~~~~~~~~~~~~~~~

The chip feeds the unit from flip-chip bumps, and the top's static drop is computed on the
array below. The chip's array is not tied to the unit, so it is taken as centred on the
die. A chip whose array is offset, of another pitch or of another net pattern needs new
source points and a new drop analysis.

.. list-table:: Bumps taken for the top's drop
   :header-rows: 1

   * - Item
     - Value
   * - pitch
     - 40 um in both axes
   * - nets
     - ``VDD`` and ``VSS`` alternating along both axes
   * - array
     - 19 columns by 4 rows, 38 bumps of each net, the first (``VDD``) at x = 25.452,
       y = 19.38 um
   * - pad
     - 16 um, standing on the M9 straps of its net
   * - sources
     - points every 4 um along the centre line of each M9 strap under a pad, 510 for each
       net, written by ``scripts/bump_sources.tcl`` from run 6's grid
   * - SRAMs
     - 1.5 mW per instance, counted in the partition

Static drop
~~~~~~~~~~~

The 3% per rail is shared as 0.5% in the partition and 2.5% in the top, because the drops
of the two levels add. Since commit 8ca041c sign-off takes power and static drop over the
workload run's measured stream (60 whole 67-cycle periods at 50 words in 67 cycles,
13,051.2 to 16,834 ns of the run), not over the whole run. On that window the partition
after the kit update draws 29.30 mW (22.44 mW over the whole run) and drops 0.478% on VDD
and 0.360% on VSS, and the closed partition draws 29.04 mW (run 13, both whole sign-offs
passed). The worst VDD point is an M1 rail point under two clock buffers beside lane slot
0's south-west SRAM, which draw the same current in any window. On the same window the top
after the kit update draws 215.29 mW with the six partitions (175.81 mW of it) and drops
1.886% on VDD and 2.261% on VSS, the closed top 213.18 mW, 1.869% and 2.241% (run 14),
both worst at ``u_pair4``'s supply pins; over the whole run release 1.0's top drew 159.65 mW
and dropped 1.443% and 1.729%. VSS keeps 0.24 points of the top's 2.5%, and the sum of the
two levels' worst points stays under 3% on both rails (2.36% on VDD, 2.62% on VSS, though
the two worst points lie in different places). Earlier whole-run figures: run 8's partition passed the static drop check of its whole
sign-off, with 0.470% on VDD and 0.355% on VSS. Run 9's top, with the partitions' current
included, reads 1.43% on VDD and 1.72% on VSS, both worst at ``u_pair4``, as in run 8. The
figures of run 6 below are kept as history.

.. list-table:: Static IR drop, sign-off figures of run 6 (history)
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Power
   * - ``liu_lane_pair``
     - 0.5%
     - 0.336% (2.35 mV)
     - 0.460% (3.22 mV)
     - 21.9 mW, pair 0 in the top bench's workload run
   * - ``liu_top``, routed, judged without its repair stage
     - 2.5%
     - 1.25% (8.72 mV)
     - 1.22%
     - 26.9 mW
   * - sum of the levels
     - 3%
     - 1.58%
     - 1.68%
     -

Sign-off adds to each hardened partition the power that the partition's own sign-off run
measured on the same GDS. Run 6's top was judged when no such run existed (its levels check
failed on that), and it read 26.9 mW against run 5's 154.8 mW, about six partitions of 21.9
mW less. Whether that top drop of run 6 therefore left the partitions' current out is not
known. Run 7's drop was never measured. In runs 8 and 9 the partition's sign-off was
recorded before the top was judged.

Port budgets
------------

The top's SDC (``constraints/liu_top.func.sdc`` and ``constraints/liu_top.shift.sdc``)
states what the top assumes outside its ports. Port delays count from the mean clock
arrival at the top's registers, not from the clock pin, so a chip that budgets from the
``clk_core`` pin must add that mean arrival. Sign-off's mean arrivals of run 9 are given
in Latencies above. The SDC obtains the mean arrival from
``at_mean_arrival``, a procedure that it sources from the sign-off installation's
``sdc.tcl``.

.. list-table:: Top port budgets, functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max / min (ps)
     - Inside (ps)
   * - ``rx_lane*`` (inputs)
     - ``clk_core``
     - 330 / 0
     - 581
   * - ``tx_lane*`` (outputs)
     - ``clk_core``
     - 330 / 0
     - 581
   * - ``cfg_in_tdata``, ``cfg_in_tvalid``, ``cfg_in_tlast``, ``cfg_out_tready``
     - ``clk_cfg``
     - 1600 / 0
     - 1500
   * - ``cfg_in_tready``, ``cfg_out_tdata``, ``cfg_out_tvalid``, ``cfg_out_tlast``
     - ``clk_cfg``
     - 1600 / 0
     - 1500
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_core``
     - 100 / 0
     - 811
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_cfg``
     - 100 / 0
     -
   * - ``rst_core_n``, ``rst_cfg_n``
     - ``clk_core``, ``clk_cfg``
     - 0, bounded to 941 ps to the synchroniser, no hold check
     -

All inputs are driven by a ``BUFx4_ASAP7_75t_R``. The outputs drive 4 fF, except
``cfg_in_tready``, ``cfg_out_tdata``, ``cfg_out_tvalid`` and ``cfg_out_tlast``, which drive
8 fF. ``clk_core`` has a period of 941 ps with 30 ps of setup and 8 ps of hold
uncertainty, and ``clk_cfg`` 3.2 ns with 100 ps. Cells and nets are derated by 5% early and
late. In operation ``scan_en`` is held low. The scan ports carry no data then, but they are
timed because the kit's scan flop checks its scan input while ``scan_en`` is low. The
derivation of each figure is in Timing budgets.

In the shift mode both clocks run at 10 ns, ``scan_en`` is held high and every port but the
resets has 3,000 ps outside (minimum 0) with the same drivers and loads. The resets and the
crossings between the clocks keep their 941 ps bounds.

Scan
----

The top has full scan with nine chains, all entering and leaving on the west edge. The
core chains pass the partitions in the order pair 0 to pair 5 and then the top's core
flops, which run east to west back to the west edge, so the partitions' ``scan_in`` pins are
wired as in the RTL.

.. list-table:: Chains of the top (run 9, scan flush of the final netlist)
   :header-rows: 1

   * - Chains
     - In
     - Path
     - Out
     - Clock
     - Flops per chain
     - Inverting
   * - 0 to 3
     - ``scan_in[0]`` to ``scan_in[3]``
     - pairs 0 to 5, then the top's flops
     - ``scan_out[0]`` to ``scan_out[3]``
     - ``clk_core``
     - 6,922
     - no
   * - 4 and 5
     - ``scan_in[4]``, ``scan_in[5]``
     - pairs 0 to 5, then the top's flops
     - ``scan_out[4]``, ``scan_out[5]``
     - ``clk_core``
     - 6,921
     - yes
   * - 6 and 7
     - ``scan_in[6]``, ``scan_in[7]``
     - pairs 0 to 5, then the top's flops
     - ``scan_out[6]``, ``scan_out[7]``
     - ``clk_core``
     - 6,915
     - yes
   * - 8
     - ``scan_in[8]``
     - the ``clk_cfg`` flops, top only
     - ``scan_out[8]``
     - ``clk_cfg``
     - 358
     - no

A partition has 8 chains. The chains are stitched after global placement, and in run 9
chains 0 to 3 took 1,276 of the top's flops and chains 4 to 7 took 1,275, an eighth of
them by height. The chain lengths above therefore give 941 flops in each of the
partition's chains 0 to 5 and 940 in chains 6 and 7, as in run 5. A lockup latch
(``DLLx1_ASAP7_75t_R`` or ``DLLx2_ASAP7_75t_R``, open while its clock is low, named
``scan_lockup_*``) follows pair 5 on each chain and each change of the top's clock branch,
39 in all in run 9 (40 in run 8), so that such a link holds for half a cycle in shift. The
scan flops and the clock gates (``ICGx1``) take ``scan_en`` on their SE pins.

The chains were traced and flushed on the final netlists (``scripts/scan_flush.sh``, which
reads them with ``scripts/scan_chains.py``). The flush passed on run 9's top (9 chains, in
283 s) and on run 8's partition (8 chains, in 109 s). Sign-off's equivalence check
compares the top with ``scan_en`` at 0.

Kit update
----------

Release 1.0.1 took the kit team's late update as an ECO on the closed databases of both
levels, with the targets, floorplan, pins and macros unchanged. Release 1.1 is built on the
updated kit from synthesis: synthesis maps without the banned cells, every layout stage
reads the Liberty copies without them and bars them from repair, its wire estimates take
the raised capacitance, and its extraction the scaled rules, as the sign-off corners of
both levels do. ``scripts/check_banned.py`` still reads both final netlists. The rest of
this section describes release 1.0.1's ECO.

.. list-table:: What the update changes
   :header-rows: 1

   * - Change
     - Extent
     - Carried by
   * - banned cells
     - ``XOR2xp5``, ``XNOR2xp5``, ``FAx1``, ``HAxp5`` and ``MAJIxp5`` in the L, R and SL
       flavours (15 cells)
     - Liberty copies without them at all corners and flavours, and the ECO's do-not-use
       list
   * - wire capacitance
     - +10% on M1 to M3, +6% on M4 to M7, coupling and fringe alike, resistance unchanged
     - scaled extraction rules, and scaled ``set_layer_rc`` capacitances for estimates

``make kit-update`` runs ``scripts/kit_update.py`` on the installed kit and writes the
banned-cell list, the Liberty copies, the extraction rules and ``setRC.tcl`` into
``build/kit_update``. It stops if the kit's LEFs do not hold all 15 banned cells.

``make eco-pair`` extracts the closed partition under the new rules in a session of its
own (``flow/eco_closed.tcl``). ``flow/eco_kit.tcl`` then replaces every banned instance in
place. ``XOR2xp5`` and ``XNOR2xp5`` are swapped to their x1 or x2 sizes, in the same
flavour first, and ``FAx1``, ``HAxp5`` and ``MAJIxp5`` are rebuilt from allowed gates of
their flavour. The script then repairs on the extracted parasitics with the raised
capacitance. It sizes the driver of each net over its slew limit (a buffer halfway to the
loads only where no size clears it), repairs setup by sizing and threshold swaps first and
with buffers only where sizing leaves a miss, and repairs hold. It legalises with the
unchanged cells locked, removes the wires of the nets that changed, routes them among the
kept wires, fills the layout, writes the final views and stops if any banned instance
remains. A round that leaves a slew, setup or hold miss on its own extraction is followed
by another on the new parasitics, in a fresh session, up to three rounds. ``make eco-top``
does the same on the closed top, built on the partition's ECO views, and stops if the
partition's LEF changed in its ECO, because the top's database keeps the abstract that it
was closed with. The ECO sign-off configurations hold the outline, ports, pins and pin
order of the closed database under the same limits. Two project scripts check the result:
no banned cell in a final netlist (``scripts/check_banned.py``), and at least 90% of the
other instances where they were (``scripts/check_moved.py``).

.. list-table:: Kit-update ECO of run 9 (``make eco NUM_CORES=8``), flow's extraction with the update's rules
   :header-rows: 1

   * - Figure
     - Partition, closed
     - Partition, after
     - Top, closed
     - Top, after
   * - banned instances
     - 0
     - 0
     - 0
     - 0
   * - setup WNS at SS
     - +13.7 ps
     - +13.7 ps
     - -28.9 ps
     - +16.2 ps
   * - hold WNS at FF
     - +7.8 ps
     - +7.8 ps
     - +4.0 ps
     - +5.7 ps
   * - slew misses
     - 0
     - 0
     - 26
     - 0
   * - instances in place
     -
     - 50,161 of 50,161
     -
     - 72,902 of 72,906 (29 resized in place, 4 added)
   * - rounds, time
     -
     - 1, 105 s
     -
     - 2, 1,185 s and 1,245 s

The partition ECO ran on run 8's partition and the top's on run 9's top, with the
partition's ECO views. Synthesis had already kept the banned cells out, so neither found
one to replace, and the partition's ECO changed nothing. The raised capacitance put the top
at -28.9 ps of setup with 26 slew misses; sizing the slew drivers and then sizing for
setup on the extracted parasitics brought it to +14.2 ps before routing, and a second
round sized the one slew miss that the route left. The top's hold includes the flow's
margin for the partition views. The partition ECO's whole sign-off passed (29 checks,
setup +13.4 ps, hold +9.3 ps, 22.438 mW), and so did the top ECO's (30 checks, setup
+16.2 ps, hold +6.1 ps at FF, 159.65 mW, static drop 1.44% and 1.73%). Flat timing of the updated design passed in both
modes (setup +16.2 ps at SS, hold +19.7 ps at SS and +6.1 ps at FF), as did the scan flush
of both ECO levels and the layout checks.

Figures on the typical SRAM model
---------------------------------

The SRAMs (``fakeregfile_64x64`` and ``fakeregfile_128x64``, four in each partition) have
only a typical Liberty view, with about 218 ps from clock to output and 50 ps of setup and
hold. The flow and sign-off read it at every corner, derated by 10% on delays (0.90 early,
1.10 late) and on checks (1.10). They read a copy with its power groups removed, and each
instance is counted at a fixed 1.5 mW instead. Every figure that involves an SRAM is
therefore an estimate.

.. list-table:: Figures that rest on the SRAM model
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - partition setup at SS
     - +14.5 ps
     - run 8, sign-off
   * - partition hold at FF
     - +9.1 ps
     - run 8, sign-off
   * - partition setup and hold after the kit update
     - +13.7 ps and +7.8 ps on the closed layout, +13.4 ps and +9.3 ps after the ECO
     - ECO on run 8's partition, sign-off after it
   * - partition power and static drop
     - 22.302 mW, static drop passed, with the four SRAMs at the fixed 1.5 mW each, not
       from their view
     - run 8, sign-off

The partition's views (run 8's layout, written again in run 9) were written with the
SRAMs on their typical view at every corner. Their port arcs begin or end at registers, so
none passes through an SRAM, and whether their clock tree path arcs count the SRAMs' clock
pins is not recorded. The top's timing figures read the partitions through these views and
contain no SRAM arc.

Flat timing across the hierarchy (``scripts/flat_timing.sh``) reads the netlists and
parasitics of both levels in one session, one corner a session, so it includes the
partitions' SRAM paths and needs no partition view. It has been run in both modes on
run 9's final top with run 8's partition. Every driver was annotated with parasitics,
against 891 drivers without them in run 5 and 129 in run 6's partition.

.. list-table:: Flat timing of run 9, functional mode
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
     - Hold TNS
     - Hold WNS in run 8
   * - SS
     - +7.6 ps
     - +16.3 ps
     - 0
     - -12.2 ps
   * - FF
     - +218.1 ps
     - +6.8 ps
     - 0
     - -3.0 ps

The shift mode gives the same hold figures. The thinnest hold across the boundary lies on
the partitions' row outputs into the row engine's first stage, from ``row_word[8]`` inside
``u_pair3`` to ``u_row_engine/t1_words[477]``, with 16.3 ps at SS and 18.5 ps at FF. At FF
the worst hold path is the scan link inside the top that sign-off also reports. Flat timing
also compares the mean clock arrival at each partition's port registers with that at the
top's registers facing it. The partition's mean is 1.9 to 30.4 ps (``u_pair4``) earlier at
SS, and 0.5 to 28.6 ps (``u_pair5``) later at FF.

Hand-off views
--------------

``make views`` writes one set of views of both levels into ``build/views/<level>`` from the
build on the updated kit (``build/liu_lane_pair``, ``build/liu_top``). Release 1.0.1's sets
before and after the kit update (``build/views/<level>/before`` and ``after``) are built at
its own commit.

.. list-table:: Files of each level (``<level>`` is ``liu_lane_pair`` or ``liu_top``)
   :header-rows: 1

   * - View
     - File
     - Source
   * - GDS
     - ``<level>.gds``
     - the final DEF streamed by ``flow/gds.py`` with the kit's cell layouts, and in the
       top the partition's GDS. The kit's SRAMs have no layout, so the GDS holds none.
   * - LEF
     - ``<level>.lef``
     - ``flow/abstract.tcl`` in the SS session, an abstract whose occupied layers are
       blocked over the outline
   * - Liberty
     - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - ``flow/abstract.tcl``, each corner (SS, TT, FF) in a separate session, the top
       with the partition's view of the same corner
   * - netlist
     - ``<level>.v``
     - the final stage
   * - SPEF
     - ``<level>.spef``
     - the final stage
   * - SDC
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - copies of the level's constraints

The Liberty views are written from the built clock tree with the port delays counted from
the mean register arrival. ``set_driving_cell`` is left out of the SDC while they are
written, because the timing model would otherwise count the input ports' driving cell into
every arc. Since run 9 ``set_load`` is left out too, because the timing model would
otherwise count the output load into each clock-to-output table, whose index is the load
that the user adds. The integrating tool therefore applies its own drivers and loads. The
views carry no power data. The SDC files in the set keep ``set_driving_cell``,
``set_load`` and the level's port budgets.

The partition's views are optimistic for hold. Each output has one clock-to-output arc,
written from its latest path without derates, and the input hold checks leave out the
derates and the clock's slew inside the partition. ``scripts/view_margins.sh`` sets the
views against a session of the partition alone, with the SDC's derates, 1.44 fF on each
output and the largest clock slew that the routed top gives the six ``clk_core`` pins at
that corner (``scripts/partition_pin_slew.tcl``), and compares each edge of each port with
its own edge in the view. Until release 1.1 it took 50 ps at SS and 30 ps at FF, the slews
of run 9's measurement. On release 1.0.1 after the kit update the top gives 24.1 to 27.0 ps
at SS and 14.6 to 16.1 ps at FF (flow extraction), and at those slews the worst output
keeps a ratio of 0.890 at SS and 0.895 at FF, and the worst input 6.1 ps and 14.7 ps of the
allowance (run 16). Run 9 first measured this by hand on run 8's
layout and paired each input's worst requirement with its worst check over both edges,
which gave 21.1 ps at SS where the edge-by-edge figure is 22.2 ps.

.. list-table:: Hold optimism of the partition's views (``scripts/view_margins.sh``)
   :header-rows: 1

   * - Figure
     - Closed partition, SS
     - Closed partition, FF
     - After the ECO, SS
     - After the ECO, FF
   * - outputs, least ratio of the earliest arrival to the view's arc
     - 0.898
     - 0.899
     - 0.898
     - 0.900
   * - outputs, largest amount by which the arc exceeds the earliest arrival
     - 35.4 ps
     - 22.9 ps
     - 35.8 ps
     - 23.1 ps
   * - inputs, largest amount by which the hold requirement exceeds the view's check plus
       the clock's 8 ps
     - 22.2 ps (``scan_in[3]``, fall)
     - 12.0 ps
     - 22.3 ps (``scan_in[3]``, fall)
     - 12.3 ps (``scan_in[7]``, rise)

A tool that times the partitions through these views must carry an early cell derate of
0.86 on the partition instances and 34 ps of hold uncertainty at their ``clk_core`` pins in
place of the clock's 8 ps. This leaves the worst output's derated arc 11 ps at SS and 7 ps
at FF below its true earliest arrival, and covers the worst input with 3.7 ps to spare at
SS after the ECO. Release 1.0's top gives ``u_pair5``'s clock pin about 54 ps of slew at
SS and 45 ps at FF (the other pins about 26 ps and 15 ps), and at those slews 3.4 ps
remain. The cause was the eight scan lockup latches behind pair 5's scan outputs, 47 to
54 um south of its pin, which hung from the pin's net with their padding buffer. Since
commit 9b5fbcc they take the clock from a buffer of their own, and the routed top of run 13
gives all six pins 25.4 to 26.1 ps at SS and 14.8 to 15.6 ps at FF (flow figures; that top
has not yet been signed off).
The top's layout flow applies these margins once the tree is built
(``constraints/liu_top.func.sdc``, only with ``FLOW_DIR`` set), so run 9's top was repaired
against them. Sign-off and the written views of both levels leave them out. The top's
``rx_lane*``, ``tx_lane*`` and ``scan_in[7:0]`` ports reach partition pins through buffers
only, so the top's own views carry the same optimism there, and a chip that times the top
through them must allow the same margin at those ports or time them flat.

.. list-table:: State of the views
   :header-rows: 1

   * - Level
     - Before the update
     - After the update
   * - ``liu_lane_pair``
     - run 8's partition, from its final layout, views written again in run 9
     - the ECO of run 8's partition (run 9's flow), whole sign-off passed
   * - ``liu_top``
     - run 9's top, from its final layout
     - the ECO of run 9's top, whole sign-off passed

Not yet measured
----------------

* Release 1.1 has not yet been routed or signed off at either level, and its views have
  not been written.
