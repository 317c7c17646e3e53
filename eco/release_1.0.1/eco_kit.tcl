source $::env(FLOW_DIR)/eco_load.tcl
source $::env(FLOW_DIR)/routed_repair.tcl
set started [clock seconds]

# The first round starts from the closed layout, with the parasitics that
# the closed stage extracted. Further rounds follow through eco_kit_round
# (hand_over).
set round [expr { [info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1 }]
file delete -force $build_dir/eco_kit_round
if { $round == 1 } {
  load_closed
  set spef $build_dir/eco_closed.spef
} else {
  load_closed $build_dir/6_final.odb
  set spef $build_dir/6_final.spef
}
read_spef -corner slow $spef
read_spef -corner fast $spef

set setup_margin $::env(SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set figures [report_round extracted]
lassign $figures setup hold slews caps
if { $round > 1 && ![has_misses $figures $hold_margin] } {
  utl::report "no repair needed"
  exit 0
}

set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-M5 0.25
if { [string range $top_layer 1 end] > 5 } {
  set_global_routing_layer_adjustment M6-$top_layer 0.0
}

# Fill goes before the edits and comes back after routing. The round's
# starting places and masters are what the edits are measured against.
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  dict set pins_before [$net getName] [net_pins $net]
}

global_route -start_incremental

if { $round == 1 } {
  utl::report "banned instances replaced [replace_banned $banned]"
  lassign [report_round "banned cells replaced"] setup hold slews caps
}

# Repair on the extracted parasitics: slew by sizing the drivers, then
# setup by sizing and threshold swaps alone, and with buffers only for what
# is left. Swapped masters keep their nets' parasitics, while a new cell's
# nets have none until the next extraction. repair_design buffers on its
# own wire estimates, so it takes only what the sizing leaves: run 8's top
# read -24.5 ps before it and -59.0 ps once routed and extracted, behind a
# BUFx2 that it had put on a 35 fF wire. Pin swaps are left out because a
# swapped net loses its parasitics.
if { $slews > 0 } {
  size_for_slew eco_kit $spef
  lassign [report_round "slew drivers sized"] setup hold slews caps
}
if { $slews > 0 || $caps > 0 } {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  lassign [report_round "slew repaired"] setup hold slews caps
}

proc repair_kit_setup { margin } {
  repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_buffer_removal -verbose
  lassign [report_round "setup sized"] setup hold slews caps
  if { $setup < 0 } {
    repair_timing -setup -repair_tns 100 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose
    lassign [report_round "setup buffered"] setup hold slews caps
  }
  return [list $setup $hold $slews $caps]
}

if { $setup < $setup_margin } {
  lassign [repair_kit_setup $setup_margin] setup hold slews caps
}

# hold, as the repair stage after routing does it
if { $hold < $hold_margin } {
  repair_routed_hold $hold_margin
  lassign [report_round "hold repaired"] setup hold slews caps
  if { $setup < 0 } {
    lassign [repair_kit_setup 0] setup hold slews caps
  }
}

# Only new and resized cells may move: the rest is LOCKED while the placer
# legalises, and PLACED again after.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
       && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, moved or were resized lose their wires. A cell
# that only changed its threshold flavour in place keeps them, because the
# flavours share one layout but for the implant.
set changed_insts 0
set moved [dict size $before]
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation] } {
    incr moved -1
  }
  if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  incr changed_insts
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] master location
    if { $location eq [$inst getLocation]
         && [regsub {_ASAP7_75t_\w+$} $master {}] eq [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}] } {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [signal_net $iterm]
    if { $net ne "NULL" } {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] } {
    dict set rerouted $name $net
  }
}
set destroyed 0
dict for { name net } $rerouted {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::report "cells added, resized or moved $changed_insts, nets changed [dict size $rerouted], wires removed $destroyed"
utl::report [format "cells moved or removed %d of %d, unmoved %.2f%%" $moved [dict size $before] \
  [expr { 100.0 * ([dict size $before] - $moved) / [dict size $before] }]]

global_route -end_incremental -allow_congestion

# Without a touched net the round's routing stands as it is.
set drc_report $build_dir/reports/eco_kit_drc.rpt
# the router writes its report only when there are violations
file delete -force $drc_report
if { [dict size $rerouted] > 0 } {
  set message [route_freeing_pins $drc_report]
  if { $message ne "" } {
    utl::error FLW 45 "detailed routing stopped: $message"
  }
}
set violations [route_violations $drc_report]
utl::report "routing violations $violations"
if { ![design_is_routed] } {
  utl::error FLW 46 "nets left unrouted after the kit update"
}

place_fillers
save_stage 6_final.odb
write_final_views

read_extracted 6_final $kit_update/rcx_patterns.rules
report_built_stage 6_final
report_kit_figures 6_final
report_clock_skew -scenes slow > $build_dir/reports/6_final_skew.rpt
report_clock_skew -scenes fast >> $build_dir/reports/6_final_skew.rpt
if { [report_banned final] > 0 } {
  utl::error FLW 47 "banned instances remain"
}
set figures [report_round routed]
utl::report "round $round took [expr { [clock seconds] - $started }] s"
hand_over $build_dir/eco_kit_round $figures $hold_margin
