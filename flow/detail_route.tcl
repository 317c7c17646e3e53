source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/built.tcl
load_built_stage 5_1_grt.odb

set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1

utl::report "routing violations [route_violations $build_dir/reports/5_2_route_drc.rpt]"

if { ![design_is_routed] } {
  utl::error FLW 20 "nets left unrouted"
}
set antennas [antenna_violations $build_dir/reports/5_2_route_antennas.rpt]
utl::report "antenna violations $antennas"

estimate_parasitics -global_routing
report_built_stage 5_2_route
save_stage 5_2_route.odb
