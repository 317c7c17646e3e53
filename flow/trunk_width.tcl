# Top after the kit update: the clock trunk's wires on M6 and M7 at three times
# the layers' minimum width instead of two.
#
# The trunk's non-default rule (flow/cts.tcl) doubles the width on M6 and M7,
# to 64 nm. The kit's rules forbid a width of an even multiple of the minimum
# on these layers (M6.W.3, M7.W.3), and sign-off's drc found the end of such a
# segment (run 14). The rule's widths become 96 nm, and its spacing on the two
# layers shrinks by the 16 nm that each edge moves out, so that every
# neighbour the router kept at the old spacing (64 nm) stays 48 nm away, above
# the layers' 32 nm. No wire is routed again, and no cell changes. The router's
# checker (drt::check_drc) was tried on this change and reported nothing even
# for a width of 1,000 nm, so it does not stand as a check here: sign-off's
# drc judges the widened wires. Then the views and the extraction are written
# as the kit update's stage does.
#
# ECO_START is the kit update's folder (its 6_final.odb), BUILD_DIR this
# stage's.

source $::env(FLOW_DIR)/eco_load.tcl

load_closed $closed_dir/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set rule [$block findNonDefaultRule clock_trunk]
if { $rule eq "NULL" } {
  utl::error FLW 60 "no non-default rule clock_trunk in $closed_dir/6_final.odb"
}
set changed 0
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  set layer_rule [$rule getLayerRule $layer]
  if { $layer_rule eq "NULL" } {
    utl::error FLW 68 "clock_trunk has no rule on $name"
  }
  set minimum [$layer getWidth]
  set width [$layer_rule getWidth]
  set spacing [$layer_rule getSpacing]
  if { $width % $minimum != 0 || ($width / $minimum) % 2 != 0 } {
    utl::report "clock_trunk on $name: width $width of minimum $minimum is not an even multiple, left as it is"
    continue
  }
  set new_width [expr { $width + $minimum }]
  set new_spacing [expr { $spacing - $minimum / 2 }]
  if { $new_spacing < [$layer getSpacing] } {
    utl::error FLW 61 "clock_trunk on $name: spacing $new_spacing would fall below the layer's [$layer getSpacing]"
  }
  $layer_rule setWidth $new_width
  $layer_rule setSpacing $new_spacing
  utl::report "clock_trunk on $name: width $width -> $new_width, spacing $spacing -> $new_spacing (dbu $dbu)"
  incr changed
}
if { $changed != 2 } {
  utl::error FLW 62 "clock_trunk: $changed of the layers M6 and M7 changed, expected 2"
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

read_extracted 6_final $kit_update/rcx_patterns.rules
report_built_stage 6_final
report_kit_figures 6_final
report_clock_skew -scenes slow > $build_dir/reports/6_final_skew.rpt
report_clock_skew -scenes fast >> $build_dir/reports/6_final_skew.rpt
if { [report_banned final] > 0 } {
  utl::error FLW 66 "banned instances remain"
}
