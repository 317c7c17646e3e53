source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/built.tcl
load_built_stage 5_3_fill.odb

global_connect
save_stage 6_final.odb

# def and netlist before extraction, which drops the router's patches
write_def $build_dir/6_final.def
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if { [string match {FILLER*} [$cell getName]] || [string match {TAPCELL*} [$cell getName]] } {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v

define_process_corner -ext_model_index 0 X
read_extracted 6_final

report_built_stage 6_final
report_clock_skew -scenes slow > $build_dir/reports/6_final_skew.rpt
report_clock_skew -scenes fast >> $build_dir/reports/6_final_skew.rpt
