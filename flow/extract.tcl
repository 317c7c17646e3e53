source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/built.tcl
load_built_stage 5_2_route.odb

# Extraction in a session of its own: it drops the detailed router's patches
# from the database in memory, and a detailed route after it in the same
# session, over the wires that stay, ended its first pass with 2,562,713
# violations on run 6's top. The routed database passes on unchanged.
define_process_corner -ext_model_index 0 X
read_extracted 5_3_eco_routed
report_built_stage 5_3_eco_routed
file copy -force $build_dir/5_2_route.odb $build_dir/5_3_extract.odb.tmp
file rename -force $build_dir/5_3_extract.odb.tmp $build_dir/5_3_extract.odb
# a copy keeps its source's date, and make would take it as older than its stamp
file mtime $build_dir/5_3_extract.odb [clock seconds]
