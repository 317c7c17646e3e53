source $::env(FLOW_DIR)/eco_load.tcl

# the closed layout under the updated kit
load_closed
report_banned closed
read_updated_extraction eco_closed
report_built_stage eco_closed
report_kit_figures eco_closed
