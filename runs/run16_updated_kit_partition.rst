Run 16: release 1.1's partition on the updated kit, through its clock tree
========================================================================

A first look at the partition of release 1.1 (the RTL of the power design, merged at
e1795e6) in the flow that now runs on the updated kit from synthesis. ``build/`` was empty.
``make place-pair NUM_CORES=4`` at e686e02, then ``make cts-pair NUM_CORES=4`` with the stage
inputs of bfb33d5, on a machine busy with other runs. Synthesis took 2.6 minutes,
floorplan to detailed placement 10.5 minutes and the tree stage 7 minutes. Nothing was
routed, and the top was not built.

The flow's first attempt at e1795e6's flow scripts was stopped at global placement: the
partition's floorplan took its width from the synthesized area, 101.736 um for this RTL
against the 100.872 um of release 1.0.1, which would have moved its pins and macros. The
floorplans of both levels now keep the frozen outline (e686e02).

Figures
-------

Release 1.0.1's column is its flow at its own commit (3208498), rebuilt on this machine
from the same stage scripts on the closed kit. Placement and tree stage figures are the
flow's, on placement parasitics at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0.1
     - release 1.1
   * - cells at synthesis, SRAMs aside
     - 44,743
     - 44,921
   * - standard-cell area at synthesis (um2)
     - 5,824.2
     - 5,862.8
   * - clock gates (ICGx1)
     - 18
     - 104
   * - banned cells in the netlist
     - 0
     - 0
   * - placed utilisation (cells, taps and macros over 14,605 um2 of core)
     - 50.9% (7,437 um2)
     - 51.5% (7,523 um2)
   * - worst setup slack at placement
     - +3.6 ps
     - +2.1 ps
   * - utilisation after the tree stage
     - 53.8% (7,856 um2)
     - 55.6% (8,115 um2)
   * - register clock arrival at SS, min / mean / max
     - 217.8 / 229.0 / 246.2 ps
     - 236.9 / 263.0 / 293.9 ps
   * - register clock arrival at FF, mean
     - 143.0 ps
     - 163.4 ps
   * - clock tree buffers (``clkbuf_*``)
     - 494
     - 858
   * - delay cells (HB) after hold repair
     - 3,231
     - 3,752
   * - setup at SS / hold at SS / hold at FF after the tree stage
     - 0.0 / +22.8 / +10.8 ps
     - -30.4 / +9.3 / +1.3 ps

The tree stage built 106 clock nets, one for each gate output beside the root. It found
2,591 hold endpoints before repair and inserted 2,665 hold buffers, then 1,251 delay cells
at register pins (release 1.0.1: 13 and 1,185).

The three setup misses left after the tree stage are the new register-port gates' enables,
straight from the ``reg_sel`` input, whose budget ends 711 ps into the cycle:

.. code-block:: text

   Startpoint: reg_sel (input port clocked by clk_core)
   Endpoint: g_reg_port[0].u_gate/u_icg      -30.4   slack (VIOLATED)
   Endpoint: g_reg_port[2].u_gate/u_icg      -17.4   slack (VIOLATED)
   Endpoint: g_reg_port[1].u_gate/u_icg      -16.1   slack (VIOLATED)

Drop-in
-------

``scripts/dropin.sh check`` against the partition's lines of ``runs/dropin_1.0.1.txt``
passed on ``2_floorplan.odb``, ``3_place.odb`` and ``4_cts.odb`` (758 lines: outline,
716 pins with the supply straps, 4 SRAMs). On ``2_1_floorplan.odb`` only the 38 supply pin
shapes differed, since the grid is drawn in the next stage.

View margins of release 1.0.1
-----------------------------

``scripts/view_margins.sh`` with the routed top's clock slew, on release 1.0.1's partition
and top after the kit update (flow extraction):

.. code-block:: text

   partition pin slew SS: 27.0 ps at u_pair2/clk_core (rise), least 24.1 ps
   PASS view margins liu_lane_pair SS: outputs 0.890 >= 0.86 at tx_a_data[22] (9.0 ps left), inputs 19.9 <= 26.0 ps at scan_in[3] (6.1 ps left)
   partition pin slew FF: 16.1 ps at u_pair2/clk_core (rise), least 14.6 ps
   PASS view margins liu_lane_pair FF: outputs 0.895 >= 0.86 at tx_a_data[53] (6.7 ps left), inputs 11.3 <= 26.0 ps at scan_in[7] (14.7 ps left)

At 50 ps (SS) the same check had given 0.898 and 3.7 ps left (runs 10 and 11).

Open after this run
-------------------

* The tree stage leaves the partition at 55.6% (8,115 um2) before routing, against the
  7,814 to 7,959 um2 that the 54% target leaves; release 1.0.1 went from 53.8% there to
  53.9% routed. The gated tree's 364 more buffers, the hold buffers that its wider
  spread calls for (57 ps from the earliest to the latest register at SS, against 28 ps) and
  the gates themselves take that room.
* The mean register arrival rose by 34 ps at SS, away from the planned 150 ps, which moves
  the top's balancing the other way.
* The register-port gates miss setup on ``reg_sel`` by up to 30.4 ps.
* The routed repair without ``repair_design``, the slew target of 304 ps and the retry
  after DRT-1231 have not run, and the top has not been built on this flow.

With the event counters' gates
------------------------------

The same stages ran again on the integrated branch with the event counters behind their
own gates (``make cts-pair NUM_CORES=8`` in a new ``build/`` at fe93377, 18.5 minutes).
Synthesis gave 124 ``ICGx1`` cells. After the tree stage:

.. code-block:: text

   utilization 55.8% (8150 of 14605 um2)
   slow setup wns -41.1 tns -106.8, hold wns 2.3 tns 0.0
   fast setup wns 65.4 tns 0.0, hold wns -10.3 tns -88.2
   clock clk_core slow registers 7532, arrival min 231.4 mean 255.5 max 279.2
   [INFO RSZ-0032] Inserted 2670 hold buffers.

The only setup misses are the three register-port gates, whose enable comes from the
``reg_sel`` pin with 711 ps of external delay (-41.1, -38.4 and -27.3 ps). Their 76 flops
never change in the stream, so they save about 0.1 mW, and the gates must either leave the
port register on the free clock or take a registered strobe. The 2,670 hold buffers of the
tree stage come from the skew between gated and free branches that talk to each other,
and with them the partition stands above its area window before routing. Both are open.
