Run 10: sign-off of release 1.0
================================

``make signoff NUM_CORES=10`` was run once at commit 5d07351 on the build left by runs 8
and 9, from 00:37 to 01:18 (41 minutes). Every stage's content stamp matched the commit's
files and settings before the run, so no layout stage ran again. The partition's ECO
sign-off, the own checks and then the top's ECO sign-off judged the updated design, and
make ended with status 0. Release 1.0 is this commit.

.. image:: liu_top_route.png
   :width: 100%

The top's layout is run 9's, which this run judged without building it again.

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

Repair stage of the top, run again
----------------------------------

Round 2 of run 9's repair stage had been started by hand on round 1's database. To see the
release commit's stage run unaided, ``flow/eco.tcl`` of 5d07351 was run once more on a copy
of run 9's ``5_3_extract.odb`` and its extraction, in a scratch folder, with the stage's
settings from ``flow/flow.mk`` and 10 threads, as in run 9 (01:22 to 02:06, 44 minutes).
Round 1 stopped on DRT-1231 and handed over to the full reroute, which started round 2 by
itself:

.. code-block:: text

   round 1, routed: setup -33.7 ps, hold -4.0 ps, 28 slew and 0 capacitance violations
   cells added, resized or moved: 85
   nets touched 169, wires removed 113
   round 2, routed: setup -14.1 ps, hold 3.2 ps, 10 slew and 0 capacitance violations
   cells added, resized or moved: 14
   round 2, repaired: setup 7.6 ps, hold 5.2 ps, 0 slew and 0 capacitance violations

The ``5_3_eco.odb`` it wrote is byte for byte run 9's (SHA-256 5c19c52e...), and its
extraction differs only in the date line.

View margins
------------

``scripts/view_margins.sh`` was added after the release and run by hand on the release
build. It times the partition alone against its Liberty views at SS and FF and compares the
optimism with the top flow's margins, read from ``constraints/liu_top.func.sdc``.

.. code-block:: text

   build/liu_lane_pair_eco:
   PASS view margins liu_lane_pair SS: outputs 0.898 >= 0.86 at tx_a_data[36] (11.5 ps left), inputs 22.3 <= 26.0 ps at scan_in[3] (3.7 ps left)
   PASS view margins liu_lane_pair FF: outputs 0.900 >= 0.86 at tx_a_data[53] (7.6 ps left), inputs 12.3 <= 26.0 ps at scan_in[7] (13.7 ps left)
   build/liu_lane_pair:
   PASS view margins liu_lane_pair SS: outputs 0.898 >= 0.86 at tx_a_data[53] (11.4 ps left), inputs 22.2 <= 26.0 ps at scan_in[3] (3.8 ps left)
   PASS view margins liu_lane_pair FF: outputs 0.899 >= 0.86 at tx_a_data[53] (7.4 ps left), inputs 12.0 <= 26.0 ps at scan_in[3] (14.0 ps left)

Its bad case (a top SDC with a derate of 0.95 and 20 ps at the pins) failed at both corners.
The check compares each edge with the same edge of the view. Run 9's hand measurement paired
an input's worst requirement with its worst check over both edges, and read 21.1 ps at
``scan_in[3]`` where the falling edge alone reads 22.2 ps. The margin left at SS is
therefore 3.8 ps, not the 5 ps that the run 9 record and the comment in the top SDC give.
The SDC comment was left as it is, because editing it would change the content stamps of
every stage of the top. At ``u_pair5``'s pin the updated top gives about 54 ps of clock
slew at SS and 45 ps at FF (the other partitions about 26 ps and 15 ps), and the ECO
partition then keeps 3.4 ps at SS. The check uses 50 ps and 30 ps, as run 9 did.
