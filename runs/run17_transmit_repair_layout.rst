Run 17: the transmit lane's plain-word rule, laid out on the updated kit
=======================================================================

The RTL is that of main with the transmit lane's mend: the framing flag marks a Sync or
Scrambler State word only where the receive lane passed it plain, and the row engine finds
its classes from header and block type. The partition keeps the clock gates of the power
work, apart from the register port, which is back on the free clock. The top returns to
release 1.0.1's registers, apart from its event counters' gates. Both levels were built by
``make`` at 8 threads in a new ``build/`` on the updated kit from synthesis, the partition
first, and each was judged by ``signoff run``.

Partition
---------

Three tree stages ran on the same netlist. The first, with the chains stitched by location
alone, found 2,511 hold endpoints and left 3,587 hold cells: 2,804 of them fed SI pins,
and 2,311 of the 2,763 scan links between different clock nets needed one, against 492 of
the 4,762 links within a net. With each clock net's flops together on the chains
(``flow/scan_stitch.tcl``), the links between nets fell to 120 and the hold cells to 1,553.
The tree then held 524 ``BUFx16f`` and 407 ``BUFx12`` (263 um2), since the tree builder
gives every level above the leaves the root's cell and every gate has a tree below it.
With a ``BUFx12`` root the third run gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Stitching by location
     - Nets together
     - Nets together, BUFx12 root
   * - after the tree, utilisation
     - 55.7% (8,135 um2)
     - 54.4% (7,939 um2)
     - 53.9% (7,872 um2)
   * - after the tree, setup SS / hold FF
     - +0.4 / -9.4 ps
     - +0.5 / -8.8 ps
     - +0.5 / -1.8 ps
   * - routed and repaired, utilisation
     - not run
     - 54.5% after global route
     - 54.0% (7,889 um2)
   * - routed and repaired, flow setup SS / hold FF
     - not run
     - -4.3 / -7.3 ps before repair
     - +2.5 / +3.3 ps

The whole sign-off of the third layout (``signoff run signoff/liu_lane_pair.toml -j 4``)
passed every check but ``record``, whose power and wire length moved from release 1.0.1's
figures:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       15 of 17 items passed
           fail power_mw: 26.457, recorded as 29.042 (within 0.581)
           fail wire_length_um: 2.85e+05, recorded as 2.7043e+05 (within 5.41e+03)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (run 15)
     - Run 17
   * - setup at SS / hold at FF
     - +13.4 / +9.3 ps
     - +2.1 / +3.8 ps
   * - power on the measured stream
     - 29.30 mW
     - 26.46 mW, 5.31 mW of it clock
   * - static drop
     - 0.478%
     - 0.441%
   * - clock slew at TT
     - 47.3 ps
     - 56.0 ps
   * - utilisation
     - 53.9%
     - 54.02%
   * - coverage, lines and branches
     - 99.6% and 98.1%
     - 99.7% and 98.3%
   * - mutants, all and control
     - 96.7% and 100%
     - 100% and 100%

Top
---

The first top tree stage ran on the RTL with all 106 new gates, in a scratch build on the
partition's views from its tree stage. Below the top's clock trunk only the listed nets
get a tree, and the gated branches were not balanced: the gates' clock pins came at 168.8 to
430.9 ps and their registers at 298 to 520 ps at SS on placement parasitics. Global routing
read -89.7 ps of setup at SS and -110.1 ps of hold at FF, and -101.0 ps of setup after the
branch balancing, with the registers at 609.7 to 786.6 ps. The stage then stopped with
EST-0104 (inconsistent parasitics state) where its incremental route began after
``repair_design``. The top's RTL therefore went back to release 1.0.1's registers apart
from the event counters' ten gates, and the slew repair of the global-route stage now runs
inside an incremental route on placement parasitics, as the branch balancing does (begun
before the repair on routed parasitics, each repeater rerouted the congested nets near it,
about 30 s each).

The top on that RTL (``make final-top NUM_CORES=8``, 49,169 cells at synthesis):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Other
   * - tree stage (placement parasitics)
     - +23.4 ps
     - +14.5 ps
     - 83.5%; registers at 472.3 to 543.7 ps at SS; 3,792 delay cells
   * - global route
     - -74.2 ps (TNS -3,557)
     - +6.9 ps
     - 83.6%
   * - detailed route, extracted
     - -42.4 ps
     - -1.6 ps
     - 300 slew misses at the repair's 304 ps; 0 routing violations
   * - repair round 1, rerouted and extracted
     - -123.5 ps
     - +4.9 ps
     - 164 slew misses
   * - repair round 2
     - -2.5 ps
     - +5.7 ps
     - 61 slew misses
   * - repair round 3 (the last)
     - -25.9 ps
     - +5.7 ps
     - 26 slew misses

Each round's repair met setup on its estimates (round 1 from -14.7 to +9.2 ps, with 2
sizes and a pin swap) and the reroute of the nets that it touched gave the slack back: the
worst path, ``u_reg_master/reg_wdata[56]`` to ``g_channel[5].u_data/q[56]`` across the
strip, carries four buffers whose wires took 188 to 264 ps each after round 1. A fourth
round for setup alone, with a 30 ps margin on its estimates, tried in a scratch copy, sized
15 cells (estimated +25.3 ps) but its incremental detailed route kept one violation, so it
is not part of the flow.

Sign-off of the top (``signoff run signoff/liu_top.toml -j 8 --record``) on that build: 27
checks passed and two failed.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 17 pins over; worst u_row_engine/t2_inverted_words[666]$_DFF_P_/SE 0.669 ns (at most 0.32)
   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.025859 ns (at least 0), u_reg_master/reg_wdata[56]$_SDFFE_PN0P_/QN to g_channel[5].u_data/q[56]$_DFF_P_/D; 3 of 23324 endpoints miss, by 0.02953 ns in all
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL liu_top (not signed off): 27 passed; failed: slack, electrical

The ten scan-enable pins over the limit hang from two ``BUFx4f`` (``slew_buffer23182`` and
``slew_buffer23183``) that the third repair round put on nets of 116 um with 30 loads each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (run 15)
     - Run 17
   * - setup at SS / hold at FF
     - +11.1 / +6.2 ps
     - -25.9 / +5.7 ps
   * - power of the whole unit on the measured stream
     - 215.29 mW
     - 198.51 mW, 10.98 mW of it the top's clock
   * - static drop VDD / VSS
     - 1.886% / 2.261%
     - 1.705% / 2.043%
   * - clock slew at TT
     - 34.7 ps
     - 30.1 ps
   * - top registers' clock at SS (flow)
     - 435 to 490 ps
     - 499.6 to 557.7 ps
   * - coverage / mutants (all, control)
     - 96.6%, 95.6% / 93.3%, 95%
     - 96.7%, 95.8% / 86.7%, 95%

Own checks
----------

``make signoff-checks NUM_CORES=8`` on the same build: the reset simulation, the row loop
(7 of 8 cycles), the layout checks (partition 54.02%, top channel 10.8 um), banned cells
(none at either level), the drop-in list (all 2,811 lines equal), the scan flush of both
levels (8 and 9 chains) and the view margins (SS: output ratio 0.904, input excess 23.3 of
26 ps, at the top's partition-pin clock slew of 20.5 ps) passed. Flat timing failed setup
at SS:

.. code-block:: text

   setup: worst slack -206.4 ps, total negative -236.0 ps
   FAIL flat timing func SS: 1 misses
   PASS flat timing func FF   (hold +5.7 ps)
   PASS flat timing shift SS, shift FF

The failing path runs from ``u_row_engine/t6_inverted_words[92]`` through ``place10693``, a
``BUFx12`` at the top, to pair 0's pin ``row_in_b[25]``. That row-bus net carries 93.6 fF
in both the flow's and sign-off's extraction and reads 588.7 ps of wire delay and 1,769 ps
of slew at the pin; inside the partition its first hold buffer (``hold5389``) stands 6.8 um
from the pin. The top's sign-off did not list the pin among its slew misses and times the
path by the partition's view, and the partition's own sign-off drives the input with the
SDC's driving cell, so neither sees it.

Not run or not done
-------------------

* ``make views NUM_CORES=4`` wrote both levels' hand-off views after sign-off; they were not
  read again.
* The partition was signed off twice on the same build: once with the four line-error runs
  as extra bench runs (PASS apart from the record of the moved figures) and, with
  ``--record``, once more with the sync_miss and counter_clear runs added.
* The top's fourth repair round was tried only in a scratch copy and is not in the flow.
* No second attempt at the top's tree with all its gates was made.

Layout pictures: ``runs/liu_top_route_run17.png`` and ``runs/liu_lane_pair_route_run17.png``.
