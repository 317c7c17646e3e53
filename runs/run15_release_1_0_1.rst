Run 15: release 1.0.1, the closed top at the minimum trunk width and one release run
===================================================================================

Commit 3208498. Same machine kind as runs 13 and 14 (15 cores, 47 GB), with the same
``build/``, whose layouts this run reused where their inputs had not changed.

The closed top
--------------

The closed top kept the clock trunk's 64 nm wires on M6 and M7, which the kit forbids
(M6.W.3, M7.W.3, run 14). The width stage that the top after the kit update already had,
``flow/trunk_width.tcl``, now serves both tops: with ``TRUNK_KIT=closed`` it reads the
closed top's routed database (``build/liu_top``) on the closed kit and writes
``build/liu_top_closed``, and with ``TRUNK_KIT=update`` it reads the kit update's rounds
(``build/liu_top_eco``) and writes ``build/liu_top_trunk`` as before. The stage sets the
rule ``clock_trunk`` to 32 nm on both layers and keeps its 64 nm spacing. It routes nothing
and changes no cell. The closed top's GDS, its views, ``signoff/liu_top.toml`` and the own
checks of ``make signoff-frozen`` (flat timing, layout check, scan flush) now read
``build/liu_top_closed``. The kit update's ECO still starts from ``build/liu_top``, so its
rounds did not run again.

.. code-block:: text

   clock_trunk on M6: width 64 -> 32, spacing 64 kept (dbu 1000)
   clock_trunk on M7: width 64 -> 32, spacing 64 kept (dbu 1000)
   nets on clock_trunk: 29
   slow setup wns 46.4 tns 0.0, hold wns 13.2 tns 0.0
   fast setup wns 213.9 tns 0.0, hold wns 5.1 tns 0.0

The stage's netlist is the closed top's byte for byte. Its DEF differs only in the rule's
two width lines. Its SPEF differs from the closed top's in 23 net totals, by at most
0.072%, and in coupling node numbers, as the update's did in run 14: the extraction reads
the trunk at the layer's default width either way, so the timing is unchanged.

What ran
--------

1. The two trunk width stages by hand (``make build/liu_top_closed/6_final.odb``, then
   ``make build/liu_top_trunk/6_final.odb NUM_CORES=10``, 3 to 6 minutes each), before the
   commit. A first attempt started both makes at once. They raced on a shared content
   stamp (``build/liu_top/.synth.sha``), and the top's synthesis ran again. It gave the
   netlist byte for byte (sha256 4368bd1b...), so no later stage of the closed top ran.
   Makes that share stamps must not run side by side.
2. ``make signoff NUM_CORES=10 SIGNOFF_FLAGS=--record`` at 3208498, 06:17 to 07:38
   (4,859 s), exit 0.
3. ``make signoff-frozen NUM_CORES=10`` at 3208498, 07:38 to 08:56 (4,656 s), exit 0.
4. ``make views-before views-after NUM_CORES=6`` (7.4 minutes), which wrote the closed
   top's three Liberty views from ``build/liu_top_closed`` and copied both levels' views.
5. CI on a clean clone at 3208498 with an empty HOME (``.ci/run``): 22 passed, 0 failed,
   1,604 s.

Verdicts
--------

.. list-table:: Sign-off on the measured stream (13,051.2 to 16,834 ns of the workload run)
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power at TT
     - Static drop
   * - partition after the kit update
     - SIGNOFF PASS, 29 checks
     - +13.4 ps
     - +9.3 ps
     - 29.30 mW
     - 0.478%
   * - top after the kit update
     - SIGNOFF PASS, 30 checks
     - +11.1 ps
     - +6.2 ps (+27.5 ps at SS)
     - 215.29 mW
     - VDD 1.886%, VSS 2.261%
   * - closed partition
     - SIGNOFF PASS, 29 checks
     - +14.5 ps
     - +9.1 ps
     - 29.04 mW
     - 0.475%
   * - closed top, 32 nm trunk
     - SIGNOFF PASS, 30 checks (``drc`` 3 of 3)
     - +46.4 ps
     - +5.9 ps (+24.8 ps at SS)
     - 213.18 mW
     - VDD 1.869%, VSS 2.241%

Every figure of the levels after the kit update equals run 14's, and ``--record`` left
``runs/signoff.csv`` unchanged. The closed top's figures equal those of its sign-off by
hand in run 14, which failed only ``drc``. Its drc now reads the same 250 of 1,248 windows
as before with no marker; the other windows were not read. ``signoff/pending`` is empty.

Own checks, all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - after the kit update
     - closed
   * - reset simulation, row loop
     - pass, 7 of 8 cycles
     - pass, 7 of 8 cycles
   * - banned cells, unmoved share
     - none; 100.00% of 50,161 and of 72,777
     - not run (ECO checks)
   * - flat timing, func SS setup / hold, FF hold
     - +11.1 / +25.4 / +6.2 ps
     - +46.3 / +23.0 / +5.9 ps
   * - flat timing, shift SS setup / FF hold
     - +421.9 / +6.2 ps
     - +428.9 / +5.9 ps
   * - layout checks of both levels
     - pass (partition 53.91%)
     - pass
   * - scan flush
     - 8 chains (partition), 9 (top)
     - 8 chains, 9
   * - view margins, input excess left at SS / FF
     - 3.7 / 13.7 ps
     - 3.8 / 14.0 ps

Layouts against runs 13 and 14
------------------------------

No layout stage of the partition, of the closed top or of the kit update's rounds ran:
their content stamps matched, so their databases are those of runs 8 to 13 (partition),
run 13 (closed top) and run 14 (kit update), byte for byte (``liu_lane_pair/6_final.odb``
8e542873..., ``liu_top/6_final.odb`` 06fd6343..., ``liu_lane_pair_eco/6_final.odb``
d1cfc2c3..., ``liu_top_eco/6_final.odb`` 77c0879f...). The update's trunk stage ran again,
since its script changed, and wrote the odb, DEF and netlist of run 14 byte for byte
(``liu_top_trunk/6_final.odb`` 906e199c...) and the same SPEF but for its date line; its
three Liberty views were written again and came out as run 14's. The closed top's new
folder has ``6_final.odb`` 129e160b... and ``6_final.gds`` cfead983.... The top's repair
stage did not run, so its in-session retry after DRT-1231 was not exercised in this run
either.

Release 1.0
-----------

Release 1.0 (5d07351) was built by the same ``flow/cts.tcl`` rule, so its top carries the
64 nm trunk wires on M6 and M7 that the kit forbids. This follows from its flow; its layout
was not read again.
