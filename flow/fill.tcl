source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/built.tcl
load_built_stage 5_3_eco.odb

# Fill of every threshold flavour, because the filler follows its
# neighbours' implant. Decap is left out, because decap cells after routing
# can break spacing to the wires above them.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_built_stage 5_3_fill
save_stage 5_3_fill.odb
