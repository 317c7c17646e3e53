Run 10: sign-off of release 1.0
================================

``make signoff NUM_CORES=10`` was run once at commit 5d07351 on the build left by runs 8
and 9, from 00:37 to 01:18 (41 minutes). Every stage's content stamp matched the commit's
files and settings before the run, so no layout stage ran again. The partition's ECO
sign-off, the own checks and then the top's ECO sign-off judged the updated design, and
make ended with status 0. Release 1.0 is this commit, tagged ``v1.0``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS liu_lane_pair_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS liu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS reset
   PASS row loop: worst 7 of 8 cycles
   PASS banned cells: none
   PASS moved cells: 100.00% of 50161 instances unmoved
   PASS moved cells: 99.99% of 72906 instances unmoved
   PASS flat timing: func.SS func.FF shift.SS shift.FF
   PASS layout liu_lane_pair
   PASS layout liu_top
   PASS scan flush liu_lane_pair: 8 chains in 76 s
   PASS scan flush liu_top: 9 chains in 289 s

The sign-off command was version 1.6d. Its drc check ran the deck on a sample of windows
(36 of 176 at the partition, 250 of 1,248 at the top), as it does by default.

Figures of the released design
------------------------------

.. list-table:: Sign-off figures (``build/signoff/<level>/report.json``)
   :header-rows: 1

   * - Figure
     - Partition (ECO)
     - Top (ECO)
   * - setup at SS
     - +13.4 ps, ``row_in_b[39]`` to ``row_in_q[0][106]``
     - +16.2 ps, ``u_row_engine/t1_valid`` to ``u_row_engine/sync_row``
   * - hold at FF
     - +9.3 ps, ``reg_addr[6]`` to ``reg_addr_q[6]``
     - +6.1 ps, ``reg_rdata[70]`` to ``u_reg_master/transaction_rdata[7]`` (scan input)
   * - hold at SS
     - +22.0 ps
     - +26.5 ps
   * - worst signal slew at SS
     - 296.1 ps
     - 319.4 ps (``place10023/Y``)
   * - clock slew at TT
     - 47.3 ps
     - 35.0 ps
   * - static IR drop, VDD and VSS
     - 0.473% and 0.358%
     - 1.443% and 1.729%
   * - power, workload at TT
     - 22.44 mW
     - 159.65 mW (whole unit)
   * - utilisation
     - 53.9%
     - 83.7% (partitions included)
   * - cells resized, added, moved by the ECO
     - 0, 0, 0
     - 29, 4, 4 (57 nets rerouted)
   * - stream rate, workload bench run
     - 609.07 Gb/s
     - 609.07 Gb/s

Flat timing across both levels (``scripts/flat_timing.sh`` on the ECO netlists and
parasitics) read setup +16.2 ps at SS and hold +19.7 ps at SS and +6.1 ps at FF in the
func mode, and passed the shift mode with hold +19.7 ps at SS and +6.1 ps at FF.

Findings while the run went on
------------------------------

* The views are written one corner to a session (``flow/flow.mk``), so the fast view does
  not carry the slow corner's delays. The partition ECO's clock-to-output arc of
  ``row_out_valid`` at the smallest load reads 330.7 ps in the slow view, 249.8 ps in the
  typical one and 204.8 ps in the fast one.
* The repair rounds report "wires removed 0" where the touched nets had already lost their
  wires. A copy of round 2's script on run 9's round-1 database, with a count of the signal
  nets with wires after each step, read 66,539 of 66,539 up to the slew sizing, and 26 nets
  without wires after the hold repair (4 new and 22 whose wires were gone) and 28 after the
  setup repair. The wires go during the resizer's repairs, while ``global_route
  -start_incremental`` is in force, so the script's own removal finds none left. The likely
  cause is the incremental global router's update of the changed nets, which was not
  traced in the source. Plain ``swapMaster`` and ``replace_cell`` kept the wires in a test
  session. The detailed router routes those nets either way.
