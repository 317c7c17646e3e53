source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/built.tcl
source $::env(FLOW_DIR)/routed_repair.tcl
set round [expr { [info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1 }]
file delete -force $build_dir/5_3_eco_round $build_dir/5_3_eco_reroute
load_built_stage 5_3_eco_repaired.odb

# Fallback of the repair stage, in a fresh session: every signal wire goes
# and all nets are routed again on their guides.
set block [ord::get_db_block]
set count 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [lsearch {POWER GROUND} [$net getSigType]] < 0 && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}
utl::report "nets routed again $count"
set report $build_dir/reports/5_3_eco_drc.rpt
# the router writes its report only when there are violations
file delete -force $report
detailed_route -output_drc $report -verbose 1
utl::report "routing violations [route_violations $report]"
if { ![design_is_routed] } {
  utl::error FLW 21 "nets left unrouted after the repair"
}
save_stage 5_3_eco.odb

define_process_corner -ext_model_index 0 X
tighten_slew_limit
read_extracted 5_3_eco
report_built_stage 5_3_eco

# the round goes on from here as after an incremental route: run 9's top
# left the full route of round 1 at -14.1 ps of setup
hand_over $build_dir/5_3_eco_round [report_round "repaired and routed again"] $::env(ECO_HOLD_MARGIN)
