source $::env(FLOW_DIR)/load.tcl
load_stage 3_1_global_place.odb

estimate_parasitics -placement
repair_design

# The synchronous reset fans out to every register, and slew repair leaves it
# as a chain of buffers; timing repair here rebuilds it before the tree.
repair_timing -setup -repair_tns 100
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place.odb
