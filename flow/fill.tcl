source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/built.tcl
load_built_stage 5_3_eco.odb

place_fillers

estimate_parasitics -global_routing
report_built_stage 5_3_fill
save_stage 5_3_fill.odb
