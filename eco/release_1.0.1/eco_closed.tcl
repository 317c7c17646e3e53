source $::env(FLOW_DIR)/eco_load.tcl

# the closed layout under the updated kit
load_closed
report_banned closed
# Extraction drops the detailed router's patches from the database in
# memory, so it runs in a session of its own and the ECO reads its SPEF.
# Routed in the session that had extracted, the partition's first pass
# ended with 1,522,598 violations, against 68.
read_extracted eco_closed $kit_update/rcx_patterns.rules
report_built_stage eco_closed
report_kit_figures eco_closed
