Run 11: repair rounds started by make
=====================================

Until this run the routed repair stage started its next round, and the full reroute that
replaces a failed incremental route, from inside the running OpenROAD session, while the
kit-update ECO left the next round's number in a file for make. Each session that started
another held its own memory meanwhile (in run 9, 15 GB beside the full reroute's 12 GB), and
the two scripts tested for another round with code of their own (the repair stage ignored
capacitance misses). Commit 0231fec gives both one mechanism. A round of the repair stage
names its successor in ``5_3_eco_round``, or the full reroute in ``5_3_eco_reroute``, and the
stage's make recipe starts each in a fresh session until no file is left. One test for
another round (``has_misses``, capacitance misses included) and one round report line, both
in ``flow/routed_repair.tcl``, now serve the repair stage and the ECO. The repair stage's
inputs changed, so its content stamps and those of both ECO levels changed.

.. image:: liu_top_route.png
   :width: 100%

The top's layout is run 9's, which this run left unchanged byte for byte.

The changed stages were run again on the build of runs 8 to 10 with the thread counts of
run 9: ``make final NUM_CORES=10`` (02:17 to 03:06), then ``make eco NUM_CORES=8``
(03:06 to 03:53, the top's ECO again in two rounds of 1,234 s and 1,185 s), then ``make signoff NUM_CORES=10`` (03:53 to 04:31), all at 0231fec.

.. code-block:: text

   round 1, routed: setup -33.7 ps, hold -4.0 ps, 28 slew and 0 capacitance violations
   [WARNING FLW-0022] incremental detailed route failed (DRT-1231), routing every net again
   round 1, repaired and routed again: setup -14.1 ps, hold 3.2 ps, 10 slew and 0 capacitance violations
   round 2, routed: setup -14.1 ps, hold 3.2 ps, 10 slew and 0 capacitance violations
   round 2, repaired: setup 7.6 ps, hold 5.2 ps, 0 slew and 0 capacitance violations

Each database came out as before, byte for byte, so no later stage of the closed layouts
ran again.

.. list-table:: SHA-256 of the outputs before and after
   :header-rows: 1

   * - Output
     - Before (runs 9 and 10)
     - Run 11
   * - ``liu_lane_pair/5_3_eco.odb`` (no repair needed)
     - 412f9e33...
     - same
   * - ``liu_top/5_3_eco.odb`` (two rounds and a full reroute)
     - 5c19c52e...
     - same
   * - ``liu_lane_pair_eco/6_final.odb``
     - d1cfc2c3...
     - same
   * - ``liu_top_eco/6_final.odb``
     - c8cafcff...
     - same
   * - ``liu_lane_pair_eco`` and ``liu_top_eco``: ``6_final.def``, ``6_final.v``, ``6_final.gds``
     - as run 10
     - same

The hashes were taken before the run and checked after it with ``sha256sum -c``, and all
ten files matched.

``make signoff`` then judged the same data at 0231fec and ended with status 0, now with the
view margin check among the own checks:

.. code-block:: text

   SIGNOFF PASS liu_lane_pair_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS liu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS flat timing: func.SS func.FF shift.SS shift.FF
   PASS scan flush liu_lane_pair: 8 chains in 81 s
   PASS scan flush liu_top: 9 chains in 283 s
   PASS view margins

Its figures equal run 10's (setup +13.4 ps and +16.2 ps, hold +9.3 ps and +6.1 ps at FF,
22.438 mW and 159.65 mW). The frozen stage's fallback to a full reroute on DRT-1231 is
unchanged (27 minutes here), since freeing the pin's neighbours and routing again in the
same session, as the ECO does, would change the result.

The closed design was judged again at b2efc8f, whose flow and design files are 0231fec's,
with ``make signoff-frozen NUM_CORES=10`` (04:47 to 05:27, exit 0):

.. code-block:: text

   SIGNOFF PASS liu_lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS liu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat timing: func.SS func.FF shift.SS shift.FF
   PASS scan flush liu_lane_pair: 8 chains in 82 s
   PASS scan flush liu_top: 9 chains in 341 s
   PASS view margins

The partition read setup +14.5 ps and hold +9.1 ps at FF (22.30 mW), and the top setup
+7.6 ps and hold +6.8 ps at FF (158.65 mW), as in runs 8 and 9.
