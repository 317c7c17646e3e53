Run 14: the rebuilt top judged on the measured stream; the trunk's width on M6 and M7
=====================================================================================

Commits 92dec8a (pending rows of the kit update's top removed), 549ea33 (trunk width
stage at 96 nm, gate cost script) and 6dff53e (trunk width stage at 32 nm). Same machine and ``build/`` as run 13, whose layouts this run
reused: the partition of runs 8 to 13 and the top rebuilt in run 13.

What ran
--------

1. ``make signoff NUM_CORES=10 SIGNOFF_FLAGS=--record`` at 92dec8a (23:21 to 02:05): the
   top's kit-update ECO, its GDS and views, both ECO levels' whole sign-off and the own
   checks. The working tree also held the closed top's pending row removed and the new
   ``scripts/gate_cost.tcl``, which this run does not read.
2. ``make build/liu_top/6_final.gds``, then ``signoff run signoff/liu_top.toml -j 4 --record``
   by hand beside it (the closed top, 23:27 to 01:59).
3. After both top levels failed ``drc`` on one marker: the trunk width stage
   (``make eco-top NUM_CORES=10``, 02:38 to 02:48), then ``make signoff NUM_CORES=10
   SIGNOFF_FLAGS=--record`` at 549ea33 (02:49 to 04:05, stopped during the top's drc once
   its routing check had failed).
4. ``make gate-cost`` (scripts/gate_cost.tcl on both levels after the kit update).
5. At 6dff53e: the trunk width stage again (``make eco-top NUM_CORES=12``) and the top's
   whole sign-off by hand, ``signoff run signoff/liu_top_eco.toml -j 14 --record`` (from
   04:10). The partition's sign-off and the own checks were not run again at this commit:
   the stage changes only the trunk's wire width on M6 and M7; its netlist is the kit
   update's byte for byte, and its SPEF differs from the kit update's in 23 net totals, by
   at most 0.072%, and in coupling node numbers.

The top's kit-update ECO (flow figures)
---------------------------------------

.. code-block:: text

   round 1, extracted:         setup +11.1 ps, hold +4.7 ps, 20 slew violations
   round 1, slew sizing:       20 drivers resized; hold repair: 2 endpoints
   round 1: 22 cells added, resized or moved, 44 nets changed; routed in 45 min (the
            detailed router's first pass over the whole die took 26 min and left 279
            violations, cleared in its fourth pass)
   round 1, routed:            setup +11.1 ps, hold +5.1 ps, 2 slew violations (3,241 s)
   round 2: place9481 and wire23951 BUFx4 -> BUFx5; routed: setup +11.1 ps, hold +5.1 ps,
            0 slew violations (2,590 s)
   6_final: SS setup +11.1 ps, hold +15.7 ps; FF setup +207.9 ps, hold +5.1 ps; 0 banned
   unmoved: 100.00% of 72,777 closed instances (1 moved, 20 resized in place, 2 added)

Both rounds spent most of their time in the detailed router, whose first pass took as long
as a large reroute although few nets changed; not looked into further, and not changed.

Sign-off at 92dec8a: both top levels fail drc on one marker
-------------------------------------------------------------

.. list-table:: Top on the measured stream (13,051.2 to 16,834 ns of 22,790.5)
   :header-rows: 1

   * - Figure
     - closed top (by hand, ``-j 4``)
     - after the kit update (``make signoff``)
   * - verdict
     - SIGNOFF FAIL: 28 passed, ``drc`` failed
     - SIGNOFF FAIL: 29 passed, ``drc`` failed
   * - setup at SS / hold at FF
     - +46.4 ps / +5.9 ps
     - +11.1 ps / +6.2 ps
   * - power at TT
     - 213.18 mW (internal 25.00, switching 13.87, leakage 0.06; clock 10.29, sequential
       16.20, combinational 12.44, partitions 174.25)
     - 215.29 mW (internal 25.01, switching 14.41, leakage 0.06; clock 10.41, sequential
       16.28, combinational 12.79, partitions 175.81)
   * - static drop, limit 2.5%
     - VDD 1.869% (13.1 mV), VSS 2.241% (15.7 mV), both at ``u_pair4`` (599.7, 79.4 um)
     - VDD 1.886% (13.2 mV), VSS 2.261% (15.8 mV), same places

The own checks of that ``make signoff`` all passed: reset, row loop (7 of 8), banned cells
(none), unmoved (100.00% of 50,161 and of 72,777), flat timing (SS setup +11.1 ps, hold
+25.4 ps; FF hold +6.2 ps; shift mode SS hold +25.4 ps, FF +6.2 ps), layout checks of both
levels, scan flush of both levels, view margins (SS 3.7 ps, FF 13.7 ps left at the inputs).
The partition after the kit update passed again (SIGNOFF PASS, 29 checks, figures as in
run 13).

Both top levels failed ``drc`` on the same marker, the only one in the 250 sampled windows:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
         fail rule/M6.W.3: 1 of 'M6 vertical width may not be an even integer multiple of
         its minimum width' at (226.83, 80.40) in liu_top; stock blocks have none

Cause. The marker is the west end of a 0.5 um M6 jog of ``net13571``, a net of the clock
trunk driven by a repair buffer (``max_length13582``) and feeding ``clk_tap_pair1`` and
``clk_trunk_pair2``. The trunk's
non-default rule ``clock_trunk`` (``flow/cts.tcl``, since run 7) doubles the width on M6 and
M7, to 64 nm, and the kit's deck forbids widths of an even multiple of the 32 nm minimum on
these layers (M6.W.3, M7.W.3). Every end of a trunk segment on M6 or M7 therefore breaks the
rule; sign-off draws 250 of the top's 1,248 windows, and this is the first run whose windows
held such an end. Release 1.0's top carried the same rule, so its trunk ends broke the rule
too, unseen by its sampled windows (reasoning from the rule; release 1.0's layout was not
checked again).

First fix (549ea33): a stage after the kit update's rounds, ``flow/trunk_width.tcl``, set
the rule's width on M6 and M7 to 96 nm (three times the minimum) and its spacing from 64 to
48 nm. It routes nothing and changes no cell; its folder, ``build/liu_top_trunk``, holds the
top after the kit update, which sign-off, the views and the own checks read. 29 nets follow
the rule. The streamed GDS showed the jog at 226.828 to 227.324 um by 80.352 to 80.448 um
(96 nm; 80.368 to 80.432 before). ``make signoff`` at 549ea33 then gave SIGNOFF PASS for the
partition (29 checks) and passed every own check (flat timing as at 92dec8a, shift mode
SS setup +421.9 ps), but the top's ``routing`` check failed:

.. code-block:: text

   FAIL  routing      4 of 5 items passed
         fail rules/Metal_Spacing/M6: 26 in .../routing/violations.txt: clk_trunk_east_net
         and net9951 at 599.388 79.520 um, clk_trunk_west_net and net9737 at 170.404
         79.360 um, ... and 23 more

The technology LEF gives the cause: M6 and M7 allow only the
widths 32, 160, 288, 416 and 544 nm (``LEF58_WIDTHTABLE``), and a wire wider than 33 nm
needs 72 nm of spacing (``SPACINGTABLE``). The 64 nm wires already had their neighbours at
72 nm or more; 16 nm more on each side broke that at 26 places. The run was stopped during
the top's drc.

Second fix (6dff53e): the same stage sets the rule's width on M6 and M7
to the layers' minimum, 32 nm, the only width of the table below 160 nm, and keeps its
64 nm spacing. Every edge moves 16 nm away from its neighbours.

Beside the stage, on the same databases:

* The router's own checker (``drt::check_drc``) was tried on a trunk net's area and
  reported nothing for 96 nm, for a spacing of 1,000 nm and for a width of 1,000 nm, so it
  cannot see such a change and does not stand as a check; sign-off's routing and drc checks
  judge it.
* The extraction reads the trunk's wires at the layer's default width, whatever the rule:
  in the kit update's SPEF, ``net13571``'s 106.3 um M6 segment (64 nm drawn) reads 1,263 ohm,
  11.89 ohm/um, and a 119.1 um M6 segment of ``net10184`` (32 nm) 11.88 ohm/um. The 96 nm
  try left every trunk capacitance within 0.05% (``clk_trunk_east_net`` 12.888 fF at SS in
  the flow's and in sign-off's extraction, 12.882 fF before). So every timing figure since
  the trunk was built (run 7) took its M6 and M7 wires at 32 nm, and the second fix makes the
  drawn wire match what was timed.

The closed top keeps the 64 nm wires: changing the rule in ``flow/cts.tcl`` rebuilds the top
from its tree stage. Its ``drc`` miss stands in ``signoff/pending``.

Sign-off of the top at 6dff53e
------------------------------

``signoff run signoff/liu_top_eco.toml -j 14 --record`` on the 32 nm top (04:10 to 05:00):

.. code-block:: text

   PASS  routing      5 of 5 items passed, 2088 s
   PASS  drc          3 of 3 items passed, 2719 s
         note: the deck ran on 250 of the die's 1248 windows; --seed draws others
   SIGNOFF PASS liu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +11.1 ps at SS, hold +6.2 ps at FF and +27.5 ps at SS, worst signal slew 317.6 ps of
320 ps, 215.29 mW, drop VDD 1.886% and VSS 2.261%: the figures of the sign-off at 92dec8a,
since the extraction reads the trunk at 32 nm either way. The drc windows were the same 250
as before; outside them, the trunk's segment ends are now 32 nm wide, a width that M6.W.3
and M7.W.3 (64 to 640 nm) do not name, and the routing check read the whole die. With the
partition's SIGNOFF PASS and the own checks of the ``make signoff`` at 549ea33, both levels
after the kit update are signed off on the measured stream, level by level; one ``make
signoff`` at 6dff53e has not run.

The signed-off top after the kit update (``build/liu_top_trunk/6_final.odb`` drawn by
``flow/image.tcl`` with supply nets hidden, reduced to 900 px by ImageMagick's ``convert``):

.. image:: liu_top_route_run14.png
   :width: 900

Power and static drop, whole run against the measured stream
-------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - whole workload run (release 1.0, run 10)
     - measured stream, this top after the kit update
   * - power, whole unit
     - 159.65 mW
     - 215.29 mW
   * - partitions (six, macros at the top)
     - 134.6 mW (6 x 22.44)
     - 175.81 mW (6 x 29.30)
   * - top's own cells
     - about 25 mW
     - 39.48 mW (table below)
   * - static drop VDD / VSS, limit 2.5%
     - 1.443% / 1.729%
     - 1.886% / 2.261%

The two columns are different layouts (release 1.0's top against run 13's rebuild), so
the change mixes the window with the rebuild; the partitions' layout is the same. The drop
follows the power: 35% more power, 31% more drop on VSS. VSS keeps 0.24 points (9.6%) of
its limit, at ``u_pair4``'s supply pins, where the partition's current enters the top's
grid. No grid change was needed in this issue.

Top power table (after the kit update, measured stream)
-------------------------------------------------------

``python3 scripts/power_table.py build/signoff/liu_top_eco/power/instances.tsv
build/liu_top_trunk/6_final.v`` on the sign-off at 549ea33; the table of the sign-off at
92dec8a (``build/liu_top_eco/6_final.v``) is the same line for line. The partitions appear as six
macros of 0 mW in this table; sign-off adds their power (175.81 mW) from their views.

.. code-block:: text

   total 39.478 mW over 668515 instances

   by kind (mW)
                                                                count  internal switching  leakage    total
   flip-flop                                                    10601    14.574     1.674    0.028   16.276
   combinational and buffers                                    51578     4.520     8.382    0.028   12.931
   clock tree buffer                                             1214     5.909     4.350    0.005   10.264
   clock gate                                                      20     0.007     0.000    0.000    0.007
   macro                                                            6     0.000     0.000    0.000    0.000
   fill, taps                                                  605096     0.000     0.000    0.000    0.000

   by unit (mW)
                                                                count  internal switching  leakage    total
   row engine                                                   33299    14.807     6.055    0.033   20.895
   clock tree                                                    1214     5.909     4.350    0.005   10.264
   level's own: ports, repair and hold buffers, ties           619503     1.324     3.870    0.007    5.201
   top registers and configuration                              12134     1.890     0.037    0.013    1.940
   channel stages                                                1341     0.786     0.017    0.002    0.806
   alignment control                                              954     0.243     0.068    0.001    0.311
   scan lockup latches                                             39     0.038     0.009    0.000    0.047
   reset synchronisers and stages                                  25     0.014     0.000    0.000    0.014
   lane-pair partitions                                             6     0.000     0.000    0.000    0.000

   by register class (mW)
                                                                count  internal switching  leakage    total
   registers loaded every cycle                                  8354    13.457     1.660    0.021   15.138
   clock tree buffers                                            1214     5.909     4.350    0.005   10.264
   registers behind an enable multiplexer                         927     1.118     0.014    0.002    1.134
   clock gates                                                     20     0.007     0.000    0.000    0.007
   clock-gated registers                                         1320     0.000     0.000    0.004    0.004

   by register class and unit (mW)
                                                                count  internal switching  leakage    total
   registers loaded every cycle / row engine                     6840    11.623     1.625    0.018   13.266
   registers loaded every cycle / top registers and configuration     862     0.950     0.004    0.002    0.957
   registers behind an enable multiplexer / top registers and configuration     782     0.909     0.000    0.002    0.911
   registers loaded every cycle / channel stages                  570     0.781     0.009    0.001    0.791
   registers behind an enable multiplexer / alignment control     114     0.157     0.006    0.000    0.163
   registers loaded every cycle / alignment control                31     0.050     0.013    0.000    0.063
   registers behind an enable multiplexer / row engine             31     0.052     0.008    0.000    0.061
   registers loaded every cycle / scan lockup latches              39     0.038     0.009    0.000    0.047
   registers loaded every cycle / reset synchronisers and stages      12     0.014     0.000    0.000    0.014
   clock-gated registers / top registers and configuration       1320     0.000     0.000    0.004    0.004

What could be gated, and what the enables cost
----------------------------------------------

``make gate-cost`` reads both levels after the kit update at SS (flow extraction,
propagated clocks): the clock gates in place, the slack of the candidate enables today, and
what a gate would take from them. Excerpt (``...`` stands for 16 and 18 rows of gates in
place left out here; the whole reports are ``build/checks/gate_cost_<level>.txt``). The
script stops with FAIL when a file, a group of registers or a figure is missing (tried on a
build folder that does not exist).

.. code-block:: text

   gate cost, liu_lane_pair, build/liu_lane_pair_eco, corner SS, propagated clocks, flow extraction
   clock period 940.999939 ps

   clock gates in place (ps): gate clock arrival, registers, their mean clock arrival, depth below the gate, gate CLK to GCLK, enable slack
     u_regs/g_slot[0].g_framing[0].u_gate_active/u_icg        116.4   149  237.0  120.6   38.2   19.2
     u_regs/g_slot[0].g_framing[0].u_gate_mask/u_icg          132.2    64  229.5   97.3   35.5   34.6
     ...
     depth below the gates 94.8 to 120.7 ps (mean 105.4); gate CLK to GCLK 34.3 to 38.9 ps; gate setup 64.2 to 68.0 ps

   framing flag memories (ps): registers, mean D slack, mean clock arrival
     tx delay framing flag memory               768   77.2  214.5
       worst D slack from input ports: 41.6 (from rst_n, flop setup 23.9); as a gate enable at the leaf about -39.0, as high in the tree as the gates in place about -108.0
       worst D slack from registers: 243.1 (from g_lane[1].u_tx/u_delay/write_pointer[5]$_SDFFE_PP0P_, flop setup 18.1); as a gate enable at the leaf about 156.7, as high in the tree as the gates in place about 87.7
     rx align FIFO framing flag memory          384  355.2  212.1
       no path from input ports
       worst D slack from registers: 288.9 (from g_lane[0].u_rx/u_align_fifo/write_pointer[0]$_SDFFE_PN0P_, flop setup 17.3); as a gate enable at the leaf about 201.8, as high in the tree as the gates in place about 132.8
     (gate enable slack = D slack - gate stage 36.4 - (gate setup 68.0 - flop setup); as high as the gates in place: depth 105.4 in place of the gate stage)

   valid flags that would gate the registers loaded every cycle (ps): Q arrival, clock arrival, slack at Q today
     row_in_valid_q$_SDFF_PN0_                 322.8  216.6  310.9  room at a leaf gate before buffering to it: about 700.3
     rx_valid_q[0]$_SDFF_PN0_                  335.7  211.8  260.0  room at a leaf gate before buffering to it: about 682.6
     rx_valid_q[1]$_SDFF_PN0_                  288.2  214.0  289.0  room at a leaf gate before buffering to it: about 732.4
     (room = period + the flag register's own clock arrival - gate stage - gate setup - 30 ps setup uncertainty - Q arrival)


   gate cost, liu_top, build/liu_top_trunk, corner SS, propagated clocks, flow extraction
   clock period 940.999939 ps

   clock gates in place (ps): gate clock arrival, registers, their mean clock arrival, depth below the gate, gate CLK to GCLK, enable slack
     u_top_regs/g_rule[0].u_gate_active/u_icg                 319.2   174  479.7  160.5   30.6  104.4
     u_top_regs/g_rule[0].u_gate_lane_mask/u_icg              364.1    12  475.3  111.2   30.1  108.1
     ...
     depth below the gates 109.7 to 160.8 ps (mean 129.2); gate CLK to GCLK 28.6 to 31.3 ps; gate setup 61.6 to 64.2 ps

   valid flags that would gate the registers loaded every cycle (ps): Q arrival, clock arrival, slack at Q today
     u_row_engine/out_valid$_SDFF_PN0_         557.5  480.6  494.6  room at a leaf gate before buffering to it: about 739.9
     u_row_engine/t1_valid$_SDFF_PN0_          555.2  480.2   57.1  room at a leaf gate before buffering to it: about 741.9
     u_row_engine/t2_valid$_SDFF_PN0_          544.9  479.5  751.7  room at a leaf gate before buffering to it: about 751.5
     u_row_engine/t3_valid$_SDFF_PN0_          544.8  479.4  751.2  room at a leaf gate before buffering to it: about 751.4
     u_row_engine/t4_valid$_SDFF_PN0_          547.1  479.4  676.2  room at a leaf gate before buffering to it: about 749.1
     u_row_engine/t5_valid$_SDFF_PN0_          548.0  480.7  675.2  room at a leaf gate before buffering to it: about 749.5
     (room = period + the flag register's own clock arrival - gate stage - gate setup - 30 ps setup uncertainty - Q arrival)

How the estimate is made: a gate placed at the leaf of its registers clocks them one gate
stage later than its own clock pin (the gates in place: 34.3 to 38.9 ps in the partition,
28.6 to 31.3 ps at the top), so its enable must settle that much earlier, and the gate's
setup (61.6 to 68.0 ps) replaces the flop's (17 to 24 ps). A gate as high in the tree as
those in place (95 to 161 ps above their registers) costs that depth instead. The enable
multiplexer's own delay, which a gate takes out of the path, is not counted, so the
estimates err low.

* Partition, framing flag memories (``tx delay``: 768 flops in both lanes, of the 799
  enable-held flops that draw 1.05 mW; ``rx align FIFO``: 384 of 558, 0.83 mW; written once
  in 128 or 64 words): a gate per word saves
  most of their clock pin power, about 1.7 mW a partition, 10 mW over the six. The write
  strobe from the write pointer has 243 ps (``tx delay``) and 289 ps (``rx align FIFO``) at
  D today, about 157 and 202 ps as a gate enable at the leaf. The binding path of ``tx
  delay`` is the synchronous restart from ``rst_n`` (an input with 300 ps of external delay,
  41.6 ps at D): as a gate enable it would miss by about 39 ps, so the restart must stay out
  of the gates' enable or be registered first.
* Partition, registers loaded every cycle (3,279 flops, 6.57 mW) and top, row engine (6,840
  flops, 13.27 mW; 11.62 mW internal), channel stages (570, 0.79 mW): gated by the valid of
  the stage before (50 of 67 cycles in the stream), their clock pins would draw about 17/67
  less, some 1.5 mW a partition and 3.0 mW in the row engine, plus the tree buffers below
  the gates in the idle cycles. The valid registers' outputs arrive 288 to 336 ps
  (partition) and 545 to 558 ps (top) after the edge, which leaves about 680 to 750 ps for
  the buffering to the gates; the tree then has to balance gated against free branches.
* Top registers behind an enable multiplexer (782 flops, 0.91 mW) are configuration, whose
  writes come from the configuration port: the 20 gates in place there have 58.7 to 167.3 ps
  of enable slack, so more gates of that kind cost no timing that this run sees.

No design change was made for power in this run; the recovery is the next change.

Open after this run
-------------------

* The closed top's ``drc`` miss (one M6.W.3 trunk segment end) stands in
  ``signoff/pending``; ``flow/cts.tcl`` still doubles the trunk's width on M6 and M7, to be
  kept at the minimum in the next change that rebuilds the top. Sign-off's drc reads 250 of
  the top's 1,248 windows: the other trunk segment ends of the closed top and of release
  1.0 were not seen, and the narrowed top's were read in the same windows only.
* The extraction reads the trunk at the layers' default width whatever its rule, so the
  closed top's drawn 64 nm trunk is timed as 32 nm.
* The own checks and the partition's sign-off were not run again at 6dff53e (item 5 of
  What ran), and CI ran at 549ea33 only (22 passed, 0 failed).
* The trunk width stage has no geometric check of its own (the router's checker did not
  see even a 1,000 nm wire).
* Each kit-update ECO round of the top took 43 to 54 minutes for 2 to 22 changed cells.
* Earlier open items stand: the repair stage's ``repair_design`` in its first round, the
  in-session DRT-1231 retry not yet exercised, the view margin check's 50 and 30 ps pin
  slew, the top's worst signal slew (317.6 ps of 320 ps), the surviving mutants, the
  alignment restarts never near the 16-cycle bound.
