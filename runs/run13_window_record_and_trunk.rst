Run 13: window figures recorded for the partition; top rebuilt with its trunk change
===================================================================================

Commits a9eccfc (in-session retry of the repair stage's detailed route, top SDC comment,
``SIGNOFF_FLAGS``), 919de4a (pending rows), 9b5fbcc (lockup latches' clock at the top) and
4c82f08 (``scripts/power_table.py`` for the top). The machine was new and ``build/`` empty.
``make final-pair NUM_CORES=10``, then ``make signoff NUM_CORES=10 SIGNOFF_FLAGS=--record``
from 9b5fbcc (started again there after the trunk change, which reruns both levels from
their tree stage). The closed partition's sign-off was run by hand beside the top's flow:
``signoff run signoff/liu_lane_pair.toml -j 4 --record``, then again without ``--record``.

Partition
---------

The partition came out byte for byte as in runs 8 to 12, after its tree stage had run
again with the changed ``flow/cts.tcl`` (whose trunk code serves the top only):
``liu_lane_pair/5_3_eco.odb`` sha256 412f9e33..., ``liu_lane_pair/6_final.odb``
8e542873..., ``liu_lane_pair_eco/6_final.odb`` d1cfc2c3.... Its repair stage found no
misses and copied the routed database, so the new retry code did not run there.

.. list-table:: Partition sign-off on the measured stream (13,051.2 to 16,834 ns of 22,790.5)
   :header-rows: 1

   * - Figure
     - after the kit update (``make signoff``)
     - closed
   * - verdict
     - SIGNOFF PASS, 29 checks; ``record`` not applicable (the run recorded)
     - SIGNOFF PASS, 29 checks, ``record`` passed against the recorded figures
   * - setup at SS / hold at FF
     - +13.4 ps / +9.3 ps
     - +14.5 ps / +9.1 ps
   * - power at TT
     - 29.302 mW (internal 15.045, switching 8.186, leakage 0.070)
     - 29.042 mW
   * - by group
     - clock 4.526, sequential 10.852, combinational 7.720, macro 6.205 mW
     - not split here
   * - static drop
     - VDD 0.478% (3.35 mV at ``clkbuf_sram_0``), VSS 0.360% (2.52 mV at
       ``clkbuf_leaf_79_clk_core_regs``), limit 0.5%
     - VDD 0.475% (3.33 mV), VSS 0.358% (2.50 mV)

``--record`` wrote the window's power and the two window figures (``bench_stream_start_ns``,
``bench_stream_end_ns``) of both partition levels into ``runs/signoff.csv``. The closed
partition's recording run failed ``record`` only because its two pending rows were still
in ``signoff/pending`` ("nothing fails under the pending row ... remove the row"); they were
removed and the run repeated.

Clock slew at ``u_pair5``'s pin
-------------------------------

Cause, read on this rebuild's top after the tree stage (``4_1_tree.odb``, placement
parasitics, SS) with the unchanged trunk: the eight scan lockup latches that follow pair 5's
scan outputs take the clock of the register that drives them, and ``build_trunk`` hung them
from ``u_pair5``'s pin net. They stand at x = 657.1 um, y = 24.8 to 31.9 um, 47 to 54 um
south of the pin (659.3, 79.1). Balancing put a padding buffer (``clkpad_413587``) in front
of them at their centre, so the pin's net carried the partition pin and a 50 um branch to
that buffer. The pin read 33.0 ps of slew against 24.0 to 24.9 ps at the other five (run
10 read about 54 ps against 26 ps once routed). No other partition has such latches: the
chains run through the partitions in order and leave them at pair 5.

Change (9b5fbcc): those latches get a buffer of their own (``clk_lockup_pair5``,
BUFx12) at their centre, fed from the east trunk net as the pin buffers are, and the pin net
keeps only the pin. On the same stage the pin then read 23.5 ps. On the routed top
(``5_2_route.odb`` with the flow's extraction ``5_3_eco_routed.spef``, one corner a session):

.. list-table:: Clock slew at the partition pins, routed top of run 13 (ps, rise / fall)
   :header-rows: 1

   * - Pin
     - SS
     - FF
   * - ``u_pair0/clk_core``
     - 25.4 / 23.5
     - 14.8 / 14.2
   * - ``u_pair1/clk_core``
     - 25.6 / 23.7
     - 15.0 / 14.4
   * - ``u_pair2/clk_core``
     - 26.1 / 24.2
     - 15.6 / 15.0
   * - ``u_pair3/clk_core``
     - 25.5 / 23.5
     - 14.9 / 14.3
   * - ``u_pair4/clk_core``
     - 25.7 / 23.8
     - 15.1 / 14.6
   * - ``u_pair5/clk_core``
     - 25.9 / 23.9
     - 15.4 / 14.8

The latches' own buffer drives them at 10.6 ps (SS). Sign-off has not yet read the rebuilt
top, so these are the flow's figures.

Top
---

The rebuilt top at its final stage (``build/liu_top/6_final.odb``, drawn by
``flow/image.tcl``; supply nets hidden):

.. image:: liu_top_route_run13.png
   :width: 900

The partition's layout is run 8's, shown in :doc:`run12_power_window`.

The top was rebuilt from its tree stage on with the trunk change. Flow figures (the flow's
own extraction, not sign-off's):

.. code-block:: text

   5_1_grt (end of the global route stage): SS setup +21.4 ps, hold +10.0 ps; FF hold +9.5 ps
   repair stage, round 1, routed:   setup +42.6 ps, hold -3.7 ps, 36 slew and 0 capacitance violations
   round 1, repaired:               setup -60.9 ps, hold +5.1 ps, 10 slew and 0 capacitance violations
   round 2: 7 cells added, resized or moved (slew sizing cleared all 10 slew misses, the
            BUFx2 below among them; repair_timing then found no setup miss)
   round 2, repaired:               setup +46.4 ps, hold +5.1 ps, 0 slew and 0 capacitance violations
   6_final: SS setup +46.4 ps, hold +13.1 ps; FF setup +213.9 ps, hold +5.1 ps
   liu_top/5_3_eco.odb sha256 5cad7e5e..., liu_top/6_final.odb 06fd6343...

The kit update's ECO of this top was running when the session's time ran out; the closed
top's GDS and its sign-off were not run.

Both rounds routed their changed cells (99, then 7) incrementally with no violations: the
detailed route did not stop on DRT-1231, so neither the in-session retry nor the full reroute ran (run 11
and the rebuild on a second machine fell back to the full reroute there). The round's
setup miss is one new path: ``repair_design`` put a BUFx2 (``u_row_engine/wire23935``) on a
40.5 fF wire, which reaches 602.7 ps of slew at ``u_row_engine/_14071_/B`` (196 ps of wire
delay) on the path from ``u_row_engine/t4_applied[8]`` to ``u_row_engine/t5_words[560]``.
The kit update's ECO calls ``repair_design`` only for what sizing leaves, for this reason
(run 8); the repair stage after routing still calls it in its first round.

Open after this run
-------------------

* The top is not yet judged on the measured stream, closed or after the kit update, and
  its power table by unit (row engine, top registers, channel stages) is missing;
  ``scripts/power_table.py`` now knows the top's units. Its record items stand in
  ``signoff/pending``.
* The top's repair stage calls ``repair_design`` in its first round, which cost 103 ps of
  setup on one path in this run; not changed here.
* The in-session retry after DRT-1231 has not yet run in the repair stage.
* Read again after the run and left alone, since each edit would change a flow input and
  rebuild the top: ``build_trunk`` works out the trunk side of a pair twice (for the pin
  buffer and for the lockup buffer), and ``flow/routed_repair.tcl`` has a doubled blank
  line before the moved routing procedures.
* The view margin check still takes 50 ps and 30 ps of clock slew at the partition pin, not
  the top's (about 26 ps and 15 ps at all six pins of this top, flow figures).

Partition power table
---------------------

``python3 scripts/power_table.py build/signoff/liu_lane_pair_eco/power/instances.tsv
build/liu_lane_pair_eco/6_final.v`` on this run's updated partition gives run 12's table
figure for figure (total 23.302 mW in 281,066 instances, before the SRAMs' fixed 6.0 mW),
since layout and window are the same; only the two labels that now serve both levels
changed ("clock tree", "level's own: ports, repair and hold buffers, ties"). The table is
in :doc:`run12_power_window`.
