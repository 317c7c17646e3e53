Run 12: power and static drop on the measured stream
====================================================

Commits 8ca041c (window) and its successors; partition only. The machine was new and
``build/`` empty, so ``make eco NUM_CORES=10`` rebuilt both levels from the committed
files. The partition came out byte for byte as in runs 8 to 11
(``liu_lane_pair/5_3_eco.odb`` sha256 412f9e33...). The top's layout flow was still in its
repair stage when this record was written; the top was not judged on the window in this run.

Window
------

The workload run prints ``FIGURE stream_start_ns`` and ``FIGURE stream_end_ns`` around the
rows that ``measure_rate`` counts, and every sign-off configuration's ``[power]`` (closed
and updated, partition and top) sets ``from_ns`` and ``to_ns`` to them. The measured
stream was lengthened from 30 to 60 whole 67-cycle periods (4,020 cycles, 3,782.8 ns), more
than one 2,048-word metaframe at 50 words in 67 cycles (2,745 cycles), so that every word
kind of the metaframe falls in the window. Sign-off read the window as 13,051.2 to
16,834 ns of the run's 22,790.5 ns. The stream rate is unchanged (609.07 Gb/s, 3,000 rows in
4,020 cycles); the twelve bench runs took 31 s together on this machine, the workload run
2.6 s (1.9 s before).

The partition's layout is unchanged from runs 8 to 11 (same databases byte for byte):

.. image:: liu_lane_pair_route.png
   :width: 600

Partition on the window
-----------------------

``signoff run signoff/liu_lane_pair_eco.toml --only power,ir -j 4`` (updated partition,
19 min) and ``make signoff-pair NUM_CORES=4`` (closed partition, whole sign-off, 46 min with a rebuild of its GDS).

.. list-table::
   :header-rows: 1

   * - Figure
     - whole run (run 10, updated)
     - window, updated partition
     - window, closed partition
   * - power (TT)
     - 22.44 mW
     - 29.30 mW
     - 29.04 mW
   * - internal / switching / leakage
     - not split in run 10
     - 15.05 / 8.19 / 0.07 mW
     - see the table below
   * - clock / sequential / combinational / macro
     - not split in run 10
     - 4.53 / 10.85 / 7.72 / 6.20 mW
     - see the table below
   * - static drop VDD
     - 0.473%
     - 0.478% (3.35 mV), limit 0.5%
     - 0.48% (3.33 mV)
   * - static drop VSS
     - 0.358%
     - 0.360% (2.52 mV)
     - 0.36% (2.50 mV)

Power rose by 31% on the window; the drop hardly moved. The worst VDD point is one M1 rail
point at (10.314, 29.97 um) that two clock buffers share, ``clkbuf_sram_0`` and
``clkbuf_leaf_0_clk_core_regs``, beside the south-west SRAM of lane slot 0; only 11 rail
points of 281,066 lie below 0.6975 V and the mean drop is 0.20 mV. The clock buffers draw
the same current in any window, so that spot sets the figure and the data activity does
not. This is read from ``ir/VDD.voltage.csv`` (coordinates and instance names); the rail's
feed from the nearest M5 straps beside the macro was not traced segment by segment. Both
rails are within the partition's 0.5% share, so the grid was not changed and there is no
release 1.0.1.

The closed partition's whole sign-off passed 28 checks and failed one, ``record``:
``runs/signoff.csv`` still holds run 8's whole-run power (22.302 mW; the window gives
29.042 mW) and lacks the two new window figures. The figures are written by a whole run
with ``--record``, which was not run in this session. Until it is, the record items of
every level stand in ``signoff/pending`` with their figures.

Baseline for power recovery (partition)
---------------------------------------

``python3 scripts/power_table.py build/signoff-try/pair_eco_power/power/instances.tsv
build/liu_lane_pair_eco/6_final.v``: the updated partition on the window, in mW. The
SRAMs' fixed 1.5 mW each (6.0 mW) is added by sign-off outside the instance table, whose
total is 23.30 mW. The script was seen to fail on a table line with a missing column.

.. code-block:: text

   liu_lane_pair_eco, measured stream
   total 23.302 mW over 281066 instances
   
   by kind (mW)
                                                                count  internal switching  leakage    total
   flip-flop                                                     7526     9.545     1.286    0.020   10.852
   combinational and buffers                                    39848     3.611     4.137    0.020    7.767
   clock tree buffer                                              494     1.883     2.558    0.031    4.472
   macro                                                            4     0.000     0.205    0.000    0.205
   clock gate                                                      18     0.007     0.000    0.000    0.007
   fill, taps                                                  233176     0.000     0.000    0.000    0.000
   
   by unit (mW)
                                                                count  internal switching  leakage    total
   clock tree (partition level)                                   494     1.883     2.558    0.031    4.472
   tx delay                                                      5349     1.788     0.478    0.004    2.270
   rx block lock                                                 4669     1.389     0.554    0.003    1.946
   tx CRC32                                                      2927     1.225     0.650    0.003    1.878
   tx disparity                                                  2110     1.359     0.427    0.002    1.788
   partition level: ports, repair and hold buffers, ties       238627     0.996     0.731    0.007    1.733
   rx descrambler                                                2566     1.119     0.577    0.002    1.697
   rx align FIFO                                                 3202     1.003     0.624    0.002    1.629
   rx CRC32                                                      2519     1.008     0.565    0.001    1.575
   tx scrambler                                                  1644     0.728     0.392    0.002    1.122
   lane registers                                               10988     1.050     0.023    0.011    1.084
   tx framing                                                    4230     0.742     0.280    0.002    1.024
   rx metaframe                                                   995     0.390     0.121    0.001    0.511
   tx lane, other                                                 701     0.355     0.139    0.001    0.495
   rx lane, other                                                  45     0.012     0.067    0.000    0.079
   
   by register class (mW)
                                                                count  internal switching  leakage    total
   registers loaded every cycle                                  3279     5.760     0.797    0.009    6.565
   clock tree buffers                                             494     1.883     2.558    0.031    4.472
   registers behind an enable multiplexer                        2585     3.785     0.490    0.007    4.281
   clock gates                                                     18     0.007     0.000    0.000    0.007
   clock-gated registers                                         1662     0.000     0.000    0.005    0.005
   
   by register class and unit (mW)
                                                                count  internal switching  leakage    total
   registers loaded every cycle / tx disparity                    518     1.011     0.167    0.001    1.179
   registers behind an enable multiplexer / tx delay              799     1.045     0.003    0.002    1.051
   registers behind an enable multiplexer / rx align FIFO         558     0.800     0.030    0.001    0.831
   registers loaded every cycle / rx descrambler                  282     0.527     0.156    0.001    0.684
   registers loaded every cycle / partition level: ports, repair and hold buffers, ties     358     0.604     0.050    0.001    0.655
   registers loaded every cycle / tx CRC32                        320     0.574     0.074    0.001    0.649
   registers loaded every cycle / tx delay                        305     0.539     0.096    0.001    0.636
   registers loaded every cycle / tx framing                      347     0.580     0.045    0.001    0.626
   registers behind an enable multiplexer / rx block lock         316     0.485     0.122    0.001    0.608
   registers loaded every cycle / rx block lock                   300     0.532     0.063    0.001    0.596
   registers loaded every cycle / lane registers                  413     0.557     0.007    0.001    0.565
   registers behind an enable multiplexer / lane registers        340     0.453     0.000    0.001    0.454
   registers loaded every cycle / rx CRC32                        136     0.263     0.057    0.000    0.321
   registers loaded every cycle / tx scrambler                    134     0.266     0.044    0.000    0.310
   registers loaded every cycle / rx metaframe                    148     0.274     0.032    0.000    0.306
   registers behind an enable multiplexer / rx descrambler        118     0.211     0.088    0.000    0.299
   registers behind an enable multiplexer / tx lane, other        134     0.240     0.043    0.000    0.283
   registers behind an enable multiplexer / tx scrambler          116     0.208     0.063    0.000    0.272
   registers behind an enable multiplexer / tx CRC32               64     0.115     0.059    0.000    0.174
   registers behind an enable multiplexer / rx CRC32               64     0.114     0.057    0.000    0.171
   registers behind an enable multiplexer / tx disparity           20     0.038     0.020    0.000    0.058
   registers behind an enable multiplexer / rx metaframe           38     0.052     0.004    0.000    0.056
   registers loaded every cycle / rx align FIFO                    16     0.028     0.005    0.000    0.033
   registers behind an enable multiplexer / tx framing             17     0.023     0.000    0.000    0.023
   clock-gated registers / lane registers                        1662     0.000     0.000    0.005    0.005
   registers loaded every cycle / tx lane, other                    2     0.004     0.000    0.000    0.005
   registers behind an enable multiplexer / partition level: ports, repair and hold buffers, ties       1     0.001     0.000    0.000    0.001


The register classes are found by structure, not from the RTL's intent. "Behind an enable
multiplexer" means that the cone of the flop's D input, two logic cells deep with buffers
and inverters free, reads the flop's own output. That takes in the enable multiplexers and
also state feedback such as the CRC32 and scrambler registers, so it is an upper bound of
the registers that hold through an enable; one logic cell deep finds 346 flops (0.56 mW).
The clock-gated registers are the 1,662 configuration flops of the lane registers behind
their 18 clock gates; their clock pins draw nothing in the window, since the configuration
is not written during the stream.

What could be gated (estimates, not measured):

* The flip-flops draw 10.85 mW, 9.55 mW of it internal, nearly all at the clock pins. The
  registers of ``tx delay`` and ``rx align FIFO`` behind an enable (799 and 558 flops,
  1.05 and 0.83 mW, mostly the framing flag memories, written once in 128 or 64 words)
  are the first candidates: a clock gate per flag word would remove most of their clock
  pin power, about 1.7 mW of the 1.88 mW, at 0.0004 mW per gate (the 18 gates of the lane
  registers draw 0.007 mW together).
* The other enable-held registers (about 2.4 mW) hold in some cycles only; what gating
  saves there is their clock pin power in the cycles where the enable is low, which this
  run does not count per flop.
* The 3,279 registers loaded every cycle (6.57 mW) are the data pipeline; they load
  whether or not the word is valid. Gating them on the valid flag (50 of 67 cycles) would
  save at most 17/67 of their clock pin power, about 1.5 mW, less the gates.
* Timing cost: a gate's enable must settle before the clock edge at the gate, which sits
  one or more tree levels above the flops, so the enable path loses that insertion
  (tens of ps) plus the gate's setup. Not measured; the enable paths of a gated design
  would need their own timing run.

The top's table (row engine, top registers, channel stages) needs the top's sign-off
activity on the window, which this run did not reach.

Open after this run
-------------------

* The top has not been judged on the window: its layout flow was still running, and the
  whole ``signoff run`` of both levels after the kit update (``make signoff``) and of the
  closed top was not run.
* ``runs/signoff.csv`` needs the window's figures from a whole run with ``--record`` at
  each level.
* The clock slew at ``u_pair5``'s clock pin (about 54 ps at SS against about 26 ps at the
  other five) was not looked into; the comment in ``constraints/liu_top.func.sdc`` still
  says about 5 ps of margin where 3.8 ps (3.4 ps at ``u_pair5``) remain.
* Whether a top rebuild repeats across machines: the full reroute after DRT-1231 in the
  top's repair stage does not repeat, so the README's "byte for byte" holds for the top
  only on the machine that built it. The frozen repair stage has no in-session retry yet.
