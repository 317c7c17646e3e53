source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/built.tcl
source $::env(FLOW_DIR)/routed_repair.tcl

# rounds, each in a session of its own that make starts (hand_over)
set round [expr { [info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1 }]
file delete -force $build_dir/5_3_eco_round $build_dir/5_3_eco_reroute
if { $round == 1 } {
  load_built_stage 5_3_extract.odb
  set routed_spef $build_dir/5_3_eco_routed.spef
} else {
  load_built_stage 5_3_eco.odb
  set routed_spef $build_dir/5_3_eco.spef
}

# Repair on the extracted parasitics of the routed layout, when hold misses
# there. The stages before repair on estimates, and run 5's routed top
# missed hold by 44 ps at FF.
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-M5 0.25
if { [string range $top_layer 1 end] > 5 } {
  set_global_routing_layer_adjustment M6-$top_layer 0.0
}

define_process_corner -ext_model_index 0 X
tighten_slew_limit

read_spef -corner slow $routed_spef
read_spef -corner fast $routed_spef
set figures [report_round routed]
lassign $figures setup hold slews caps

# The margin covers the difference between this extraction and sign-off's.
set hold_margin $::env(ECO_HOLD_MARGIN)

proc repair_routed { hold_margin } {
  global build_dir round setup hold slews caps routed_spef

  # cells and nets as routed; only new and resized cells may move
  set block [ord::get_db_block]
  set cells [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set pins [dict create]
  foreach net [signal_nets $block] {
    dict set pins [$net getName] [net_pins $net]
  }

  # Slew and capacitance are repaired by sizing their drivers on the
  # extracted parasitics, and a buffer only where no size clears a net. The
  # pre-route repair_design is not called: it buffers on its own wire
  # estimates, and run 13's top lost 103 ps to a BUFx2 that it put on a
  # 40.5 fF wire, while run 7's kept 8 of its 29 slew misses through it.
  global_route -start_incremental
  if { $slews > 0 || $caps > 0 } {
    size_drivers 5_3_eco $routed_spef
  }
  if { $hold < $hold_margin } {
    repair_routed_hold $hold_margin
  }
  if { $round == 1 || $setup < 0 } {
    repair_timing -setup -skip_buffer_removal -skip_gate_cloning -verbose
  }
  detailed_placement

  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
      lappend changed_cells $inst
    }
  }
  utl::report "cells added, resized or moved: [llength $changed_cells]"

  # Nets whose pins changed or whose cells moved or changed size lose their
  # wires, and the detailed router routes them among the wires that stay.
  set touched [dict create]
  foreach net [signal_nets $block] {
    set name [$net getName]
    if { ![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net] } {
      dict set touched $name $net
    }
  }
  foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [lsearch {POWER GROUND} [$net getSigType]] < 0 } {
        dict set touched [$net getName] $net
      }
    }
  }
  utl::report "nets touched [dict size $touched], wires removed [destroy_wires [dict values $touched]]"
  global_route -end_incremental -allow_congestion
  global_connect
  save_stage 5_3_eco_repaired.odb

  # A router that stops on a pin without an access point (DRT-1231) frees
  # the wires around that pin and routes again in this session
  # (route_freeing_pins): run 10's rebuild on a second machine fell back to a
  # full reroute here, whose result did not repeat across machines. A router
  # that stops a third time, or leaves violations, hands over to a full route
  # in a fresh session (reroute.tcl, started by make).
  set report $build_dir/reports/5_3_eco_drc.rpt
  # the router writes its report only when there are violations
  file delete -force $report
  set message [route_freeing_pins $report]
  set failed [expr { $message ne "" }]
  if { $failed || [route_violations $report] > 0 || ![design_is_routed] } {
    utl::warn FLW 22 "incremental detailed route failed ([expr { $failed ? $message : "violations left" }]),\
      routing every net again"
    set channel [open $build_dir/5_3_eco_reroute w]
    puts $channel $round
    close $channel
    exit 0
  }
  utl::report "routing violations 0"
  save_stage 5_3_eco.odb

  read_extracted 5_3_eco
  report_built_stage 5_3_eco
  hand_over $build_dir/5_3_eco_round [report_round repaired] $hold_margin
}

# Extraction drops the detailed router's patches, so this stage never saves
# the database after it: run 6's first partition, saved so, read 14,613 M2
# area misses in sign-off's routing check. Without a repair the routed
# database passes on as it is.
if { ![has_misses $figures $hold_margin] } {
  utl::report "no repair needed"
  if { $round > 1 } {
    exit 0
  }
  file copy -force $build_dir/5_3_extract.odb $build_dir/5_3_eco.odb.tmp
  file rename -force $build_dir/5_3_eco.odb.tmp $build_dir/5_3_eco.odb
  file mtime $build_dir/5_3_eco.odb [clock seconds]
} else {
  repair_routed $hold_margin
}
