Timing and area budgets
=======================

Both levels run ``clk_core`` at 941 ps. With 30 ps of setup uncertainty, a path from
one register to the next has 911 ps, before the 5% derates on cells and nets. Every
port of the partition ``liu_lane_pair`` is registered on the partition's side: inputs
are captured in a register first and outputs come straight from a register, except
``clk_core``, the synchronous ``rst_n`` and the scan ports. A port path therefore
consists of one register, the buffers to the pin and the wire, and the budget of a port
is the share of the 911 ps that each level may spend on it.

Port delays in the SDC count from the mean clock arrival at the level's registers
(``at_mean_arrival``), so a budget holds whatever insertion delay the tree of either level
builds. The minimum delay outside is 0 at the PHY and scan ports. An input that leaves
a register of the top gets 20 ps, below the 25 ps least clock-to-output of the top's
flops at FF, so the partition does not pad its inputs for a launch that no register can
make.

Row bus, alignment and register bus
-----------------------------------

A partition keeps 200 ps of the cycle on these ports. On an output, that covers
the clock-to-output of the ``row_out`` register (about 80 ps at SS), a buffer and the
route to the pin on the centre-facing edge. On an input, it covers the route from the
pin, a buffer and the setup of the input register. Because the budget counts from the
mean arrival, the 5% derates on a tree of about 280 ps take a further 25 to 30 ps from
each port path, which the first routed partition showed: 150 ps left its register bus
outputs 4.4 ps short. The top gets the rest of the cycle, 911 - 200 = 711 ps, for its
channel register, the row bus route on M6 of up to about 200 um (about 100 ps buffered)
and the logic in front of the row engine's first stage. The partition's SDC sets 711 ps
outside on every row bus, alignment and register bus port, as input delay and as output
delay, and 20 ps as the least input delay.

PHY lanes
---------

The unit has 330 ps outside at the PHY ports. The top adds its port buffer and the
route of about 4 um from the die edge to the partition's pins, taken as 30 ps, so the
partition sees 360 ps outside and keeps 551 ps for its first receive register or its
last transmit register.

Reset and scan
--------------

``rst_n`` leaves the last stage of the top's reset pipeline, which stands in the
channel beside each partition, and fans out inside the partition to every register as a
synchronous reset. It is given 300 ps outside, which leaves 611 ps for that fan-out, and
20 ps as the least, like the other inputs from the top's registers.

The kit's scan flop checks its scan input against the clock even while ``scan_en`` is
held low, so the scan ports are timed in the functional mode as well. They carry no
data there, and get a nominal 400 ps outside the partition and 100 ps at the top's own
ports, which leaves room for the longest scan link, from pair 5 back to the west edge.
In the shift mode both clocks run at 10 ns and every port has 3 ns outside, at both
levels.

Configuration and crossings
---------------------------

The configuration stream is clocked by ``clk_cfg`` at 3.2 ns with 100 ps of uncertainty
and has 1.6 ns outside. The two clocks are asynchronous. Every path between them, and
from ``rst_core_n`` and ``rst_cfg_n``, is bounded by ``set_max_delay -ignore_clock_latency``
to one core period and has no hold check. The request and acknowledge toggles and the
reset flags each enter a two-flop synchroniser, and the command fields and the read data
stay held until the other side has seen the toggle, at least two core cycles later, so
one period bounds the skew between a toggle and its data with a cycle to spare.

Table of budgets
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Clock
     - Outside, max (ps)
     - Outside, min (ps)
     - Inside (ps)
   * - partition
     - ``row_in_*``, ``row_out_*``
     - ``clk_core``
     - 711
     - 20 (inputs)
     - 200
   * - partition
     - ``aln_*``
     - ``clk_core``
     - 711
     - 20 (inputs)
     - 200
   * - partition
     - ``reg_*``
     - ``clk_core``
     - 711
     - 20 (inputs)
     - 200
   * - partition
     - ``rx_a_*``, ``rx_b_*``, ``tx_a_*``, ``tx_b_*``
     - ``clk_core``
     - 360
     - 0
     - 551
   * - partition
     - ``rst_n``
     - ``clk_core``
     - 300
     - 20
     - 611
   * - partition
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk_core``
     - 400
     - 0
     - 511
   * - top
     - ``rx_lane*``, ``tx_lane*``
     - ``clk_core``
     - 330
     - 0
     - 581
   * - top
     - ``cfg_in_*``, ``cfg_out_*``
     - ``clk_cfg``
     - 1600
     - 0
     - 1500
   * - top
     - ``scan_*`` (chain 8 on ``clk_cfg``)
     - ``clk_core``
     - 100
     - 0
     - 811
   * - both, shift
     - every port
     - both at 10 ns
     - 3000
     - 0
     - 6970

Derates
-------

Cells and nets are derated by 5% early and late. The SRAM macros have only a typical
Liberty view, taken with a 10% derate on their delays and checks (about 218 ps from
clock to output, 50 ps of setup and hold), so every figure that rests on an SRAM path is
an estimate.

Clock gate enables
------------------

A clock gate (``ICGx1``) samples its enable before the rising edge at its own clock pin and
passes the edge to its registers one gate stage later. Its enable therefore has to settle one
gate stage earlier than a D input of those registers would, and the gate's setup takes the
place of the flop's. In run 14 the gates in place took 34.3 to 38.9 ps from clock to gated
clock in the partition and 28.6 to 31.3 ps at the top, with a setup of 64.2 to 68.0 ps and
61.6 to 64.2 ps, against 17 to 24 ps for the flops. A gate that stands at the leaf of its
registers and takes its enable from a register of the same clock arrival leaves the enable
path

* 941 - 30 - 38.9 - 68.0 = 804.1 ps in the partition,
* 941 - 30 - 31.3 - 64.2 = 815.5 ps at the top,

against 911 - 24 = 887 ps to a D pin, so a gate costs 66 to 90 ps of the cycle. A gate that
drives a tree of its own stands higher, and the depth from its clock pin to its registers
takes the place of the gate stage. The gates in place stand 94.8 to 120.7 ps above their
registers in the partition and 109.7 to 160.8 ps at the top, which leaves
911 - 120.7 - 68.0 = 722 ps and 911 - 160.8 - 64.2 = 686 ps. An enable fed from a port loses
the port's outside delay as well, counted from the mean clock arrival like the port budgets
above. These budgets are before the 5% derates, which then take their share of the enable
path and of the clock branches that the source and the gate do not share, as on any other
path.

The figures of run 14 below come from the gate cost report (``make gate-cost``) on the
layout of release 1.0.1 at SS, with propagated clocks, the flow's extraction and the
derates. They estimate the slack that each enable would keep, and they err low, because the
report does not count the multiplexer that a gate takes out of a path.

.. list-table::
   :header-rows: 1
   :widths: 18 24 12 46

   * - Gates
     - Enable from
     - Budget (ps)
     - Run 14
   * - delay-line flag blocks (partition, leaf)
     - ``write_address`` (``write_pointer``, ``delay_write``) and ``row_valid``
     - 804
     - 243.1 ps of slack at the flag D pins from ``write_pointer``, about 156.7 ps as the
       enable of a leaf gate
   * - ``rst_n`` in the delay line's write enable
     - ``rst_n`` port, 300 ps outside
     - 804 - 300 = 504
     - 41.6 ps at the D pins, about -39.0 ps at a leaf gate and -108.0 ps at the height of
       the gates in place, so ``rst_n`` stays out of every enable
   * - FIFO flag blocks (partition, leaf)
     - ``write`` (``write_pointer``, ``waiting``, ``writing``, ``unread_count``)
     - 804
     - 288.9 ps at the D pins, about 201.8 ps at a leaf gate
   * - data stages of the lanes (partition, with a tree)
     - the valid register of the stage before
     - 722
     - ``rx_valid_q`` and ``row_in_valid_q`` out at 288.2 to 335.7 ps. They leave 682.6 to
       732.4 ps for the buffering to a leaf gate, about 600 to 650 ps at the height of
       the gates in place
   * - ``rx_data_q`` (partition, with a tree)
     - ``rx_a_valid``, ``rx_b_valid`` ports, 360 ps outside
     - 722 - 360 = 362
     - not timed
   * - ``reg_rdata``, ``MF_LEN``, hunting offset (partition)
     - registers of the module (``access_read``, ``reg_rvalid``, the write decode,
       ``block_lock``)
     - 722
     - not timed
   * - counters (partition)
     - the lanes' ``ev_*`` registers, the clear decoded from ``reg_read_q`` and
       ``reg_addr_q``
     - 722
     - not timed. The same registers reach the counters' D pins through the 32-bit add and
       the saturation, a deeper path than the OR of the enable
   * - row engine T2 to T6 (top, with a tree)
     - ``t1_gate_enable``, ``t2_valid`` to ``t5_valid``
     - 686
     - ``t1_valid`` to ``t5_valid`` and ``out_valid`` out at 544.8 to 557.5 ps. They leave
       739.9 to 751.5 ps at a leaf gate, about 610 to 620 ps at the height of the gates in
       place
   * - row engine T1 (top, with a tree)
     - ``row_out_valid`` of the six partitions over the row bus
     - 711 - 160.8 - (64.2 - 17) = 503
     - not timed. The row-bus route takes about 100 ps
   * - channel ``u_data`` (top, with a tree)
     - ``reg_sel[p]`` of ``liu_reg_master``
     - 686
     - not timed. The enable runs beside the address and data that the stage captures, so
       it keeps the slack of their D path less 66 to 79 ps at a leaf gate and up to 208 ps
       at the height of the gates in place
   * - read data of pair p (top, in the channel)
     - ``reg_rvalid`` port of the partition and ``reg_rvalid[p]``
     - 711 - 160.8 - (64.2 - 17) = 503
     - not timed. The route from the partition pin is a few um
   * - ``top_rdata``, ``answer_data_q`` and the configuration path (top)
     - registers of ``liu_top_regs``, ``liu_reg_master`` and ``liu_cfg_cdc``
     - 686
     - not timed. The 20 gates in place, fed the same way, keep 58.7 to 167.3 ps
   * - counters (top)
     - ``event_increment``, ``access_read``, ``access_clear`` and ``access_address`` of
       ``liu_top_regs``
     - 686
     - not timed, as for the partition's counters

Every new gate also takes its reset input into the enable. In a partition that input is the
module's ``local_rst_n``, a register beside the gate with the budget of 722 ps. The copy in
``liu_pair_regs`` also serves the counters, and reaches their gates and the resets of their
flops within the same budget. At the top it is ``top_rst_n``, with the budget of the gate that
it feeds.

An enable from the ``reg_sel`` pin would leave a gate 804 - 711 = 93 ps for the input
buffer, the route and the gate's share of the derates, so the partition's port register
and ``row_in_q``, which would have the same 93 ps, stay ungated.

Partition area window
---------------------

The partition's outline, pins and macros are frozen, so its utilisation moves only with its
cells. The layout check holds the routed partition at 54%, rounded to the nearest percent,
of its core of 98.712 x 147.96 um (14,605.4 um2). Standard cells with taps, without fill and
decap, plus the four SRAMs (1,030.0 um2) must therefore come to between 7,814 and 7,959 um2.
Release 1.0.1 holds about 7,870 um2 (53.9% in the layout check of run 10, whose partition
runs 12 to 14 measured, and 53.88% in run 6), which leaves about 89 um2 above it and 56 um2
below.

.. list-table:: Area of the partition's new cells, estimate
   :header-rows: 1

   * - Change
     - Cells
     - Area (um2)
   * - new gates, ``ICGx1`` of 0.972 x 0.27 um (0.262 um2)
     - 103
     - +27.0
   * - ``local_rst_n`` flops, ``SDFHx1`` of 1.35 x 0.27 um (0.365 um2)
     - 20
     - +7.3
   * - multiplexers of ``MF_LEN`` removed, an ``AO21x1`` and a ``NOR2x1`` a flop
       (0.175 um2)
     - 26 flops
     - -4.5
   * - total
     -
     - about +30

A gate for every flag word would take 384 gates, about 101 um2, more than the room above
release 1.0.1 by itself. Removing the multiplexers of the registers held by the word valid
would take about 0.175 um2 a flop away, about 140 um2 for the 790 such flops of a
partition, more than the room below. The cell sizes are those of the kit's LEF, and the
multiplexer cells are those of the partition's netlist measured in run 12.

Each measure's area is counted at the first synthesis of release 1.1. With the layout growth
of 7.5% from the scan netlist that sized the outline, the synthesized cells with scan flops
should come to between (7,814 - 1,030) / 1.075 = 6,311 um2 and (7,959 - 1,030) / 1.075 =
6,446 um2. Release 1.1 is synthesized on the updated kit, whose banned cells and wire
capacitance move the area by an amount not yet measured, and the routed repair's downsizing
takes area away. The downsizing stops where the partition would fall below the window, and
the block size of the flag memories is the second setting. Nothing is added only to fill the
window, and the routed layout check decides.
