source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/built.tcl
load_built_stage 5_3_fill.odb

global_connect
save_stage 6_final.odb

write_final_views

define_process_corner -ext_model_index 0 X
read_extracted 6_final

report_built_stage 6_final
report_clock_skew -scenes slow > $build_dir/reports/6_final_skew.rpt
report_clock_skew -scenes fast >> $build_dir/reports/6_final_skew.rpt
