source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/built.tcl
source $::env(FLOW_DIR)/balance.tcl
load_built_stage 4_cts.odb

set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-M5 0.25

# At the top the row bus crosses the inner partitions on the horizontal layers
# above them alone. Reserving a quarter of M6 there left more wires than
# tracks, and global routing never converged; long straight wires there need
# no reserve for detailed routing.
if { [string range $top_layer 1 end] > 5 } {
  set_global_routing_layer_adjustment M6-$top_layer 0.0
}

# the platform gives M8 no resistance; the figure is the extraction rules',
# the capacitance M7's
if { [string range $top_layer 1 end] >= 8 } {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030e-01
}
set_placement_padding -global -left 1 -right 1

# Over a partition the global router counts less than half of M6's tracks.
# On the top's placed database M6 had 2.07 million resources with M2 as the
# lowest layer and 3.51 million with M6 as the lowest, all else unchanged; the
# detailed router sees every track. So the top accepts the overflow that is
# left over the inner partitions, and detailed routing judges it.
# Its congestion iterations cannot clear that overflow: 5 of them took the top
# of run 5 to 1,815 in under 3 minutes, and 30 had not ended after 39.
set over_partitions [expr { [string range $top_layer 1 end] > 5 }]
proc route_globally { } {
  global over_partitions build_dir
  if { $over_partitions } {
    global_route -congestion_iterations 5 -allow_congestion \
      -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt
  } else {
    global_route -congestion_iterations 30 \
      -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt
  }
}
route_globally
estimate_parasitics -global_routing
report_built_stage 5_1_grt_initial

# The top's clock trunk is balanced again on the routed parasitics. The tree
# stage estimates every clock wire at M5's resistance, and on the global
# router's layers the trunk's long nets came out up to 52 ps faster, by
# different amounts for each partition pin (run 7). The buffers go in on
# placement parasitics, since each one rerouted the congested top on routed
# ones, and only their nets are routed again.
if { $::env(BALANCE_LEAVES) } {
  balance_clocks {
    global_route -start_incremental
    estimate_parasitics -placement
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  report_built_stage 5_1_grt_balanced
}

# Repair on the routed parasitics, then legalise and route again only the
# nets that moved; each incremental route of a partition takes minutes. At the
# top, every buffer that repair adds reroutes the congested nets on these
# parasitics, and the first 869 hold endpoints had not been repaired in 15
# minutes; on placement parasitics the repair crashed. So the top repairs
# without repair_timing here. Slew keeps a margin of 15%: on the routed
# partition of run 5 sign-off read 71 pins up to 11% over the limit.
if { !$over_partitions } {
  repair_design -slew_margin 15 -cap_margin 15
  repair_setup_hold $::env(HOLD_MARGIN) $::env(SETUP_MARGIN) none
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  # Slew, and hold with delay cells in front of the register pins under the
  # margin: run 5's routed top missed hold by 44 ps at FF, where these
  # parasitics had read 74 ps. The repair runs inside an incremental route
  # on placement parasitics, as the balancing does: begun after the repair,
  # the route's end stopped with EST-0104 (inconsistent parasitics state),
  # and on routed parasitics every repeater rerouted the congested nets
  # around it (run 17).
  global_route -start_incremental
  estimate_parasitics -placement
  repair_design -slew_margin 15 -cap_margin 15
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  pad_holds $::env(HOLD_MARGIN) 80 reroute
}
check_placement -verbose
global_connect

if { [antenna_violations $build_dir/reports/5_1_grt_antennas.rpt] > 0 } {
  repair_antennas -iterations 5 -ratio_margin 20
  check_antennas -report_file $build_dir/reports/5_1_grt_antennas.rpt
}

report_built_stage 5_1_grt
save_stage 5_1_grt.odb
