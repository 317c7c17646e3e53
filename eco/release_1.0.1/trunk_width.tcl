# The clock trunk's wires on M6 and M7 at the layers' minimum width instead
# of twice it, on a routed top: the closed top and the top after the kit
# update each have this stage.
#
# The trunk's non-default rule (flow/cts.tcl) doubles the width on M6 and M7,
# to 64 nm. The kit's deck forbids a width of an even multiple of the minimum
# on these layers (M6.W.3, M7.W.3), and sign-off's drc found the end of such a
# segment (run 14). The technology LEF's width table allows 32, 160, 288, 416
# and 544 nm there, and wires wider than 33 nm need 72 nm of spacing: a first
# try at 96 nm broke that spacing at 26 places (sign-off's routing check, run
# 14). At 32 nm every edge moves 16 nm away from its neighbours, so the rule
# keeps its spacing. No wire is routed again, and no cell changes. The
# router's checker (drt::check_drc) was tried on such a change and reported
# nothing even for a width of 1,000 nm, so it does not stand as a check here:
# sign-off's routing and drc checks judge the wires. Then the views and the
# extraction are written as the level's final stage does. The extraction reads
# a wire of a non-default rule at the layer's default width (run 14), so the
# parasitics and the netlist come out as the start's.
#
# ECO_START is the routed top's folder (its 6_final.odb), BUILD_DIR this
# stage's. TRUNK_KIT is closed (the closed top, on the closed kit) or update
# (the kit update's top, on the updated kit's Liberty and extraction rules).

set trunk_kit $::env(TRUNK_KIT)
if { $trunk_kit eq "update" } {
  source $::env(FLOW_DIR)/eco_load.tcl
  load_closed $closed_dir/6_final.odb
  set rules $kit_update/rcx_patterns.rules
} elseif { $trunk_kit eq "closed" } {
  source $::env(FLOW_DIR)/load.tcl
  source $::env(FLOW_DIR)/built.tcl
  set closed_dir $::env(ECO_START)
  file mkdir $build_dir/reports
  set ::clock_tree_built 1
  read_kit_corners
  read_db $closed_dir/6_final.odb
  read_constraints
  define_process_corner -ext_model_index 0 X
  set rules ""
} else {
  utl::error FLW 70 "TRUNK_KIT is $trunk_kit, not closed or update"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set rule [$block findNonDefaultRule clock_trunk]
if { $rule eq "NULL" } {
  utl::error FLW 60 "no non-default rule clock_trunk in $closed_dir/6_final.odb"
}
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  set layer_rule [$rule getLayerRule $layer]
  if { $layer_rule eq "NULL" } {
    utl::error FLW 68 "clock_trunk has no rule on $name"
  }
  set minimum [$layer getWidth]
  set width [$layer_rule getWidth]
  if { $width == $minimum } {
    utl::error FLW 62 "clock_trunk on $name is already at the minimum width $minimum"
  }
  $layer_rule setWidth $minimum
  utl::report "clock_trunk on $name: width $width -> $minimum, spacing [$layer_rule getSpacing] kept (dbu $dbu)"
}

set nets 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq "clock_trunk" } {
    incr nets
  }
}
if { $nets == 0 } {
  utl::error FLW 63 "no net follows clock_trunk"
}
utl::report "nets on clock_trunk: $nets"

save_stage 6_final.odb
write_final_views

# the written DEF carries the new widths, from which the GDS is streamed
set channel [open $build_dir/6_final.def]
set text ""
while { [gets $channel line] >= 0 } {
  append text $line "\n"
  if { [string match "END NONDEFAULTRULES*" $line] } {
    break
  }
}
close $channel
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  set expected [[$rule getLayerRule $layer] getWidth]
  if { ![regexp -line "^\\s*\\+ LAYER $name WIDTH $expected SPACING \\d+\\s*$" $text] } {
    utl::error FLW 69 "6_final.def does not give clock_trunk width $expected on $name"
  }
}

read_extracted 6_final $rules
report_built_stage 6_final
report_clock_skew -scenes slow > $build_dir/reports/6_final_skew.rpt
report_clock_skew -scenes fast >> $build_dir/reports/6_final_skew.rpt
if { $trunk_kit eq "update" } {
  report_kit_figures 6_final
  if { [report_banned final] > 0 } {
    utl::error FLW 66 "banned instances remain"
  }
}
