source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/built.tcl

# A round that leaves slew or hold misses on its extracted parasitics hands
# over to the next one in a fresh session, since extraction drops the
# router's patches from the database in memory.
set round [expr { [info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1 }]
set last_round 3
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
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-M5 0.25
if { [string range $top_layer 1 end] > 5 } {
  set_global_routing_layer_adjustment M6-$top_layer 0.0
}

define_process_corner -ext_model_index 0 X

proc routed_figures { } {
  set setup [sta::time_sta_ui [sta::worst_slack_scene slow max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene fast min]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  return [list $setup $hold $slews $caps]
}

read_spef -corner slow $routed_spef
read_spef -corner fast $routed_spef
lassign [routed_figures] setup hold slews caps
utl::report [format "round %d, routed: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $round $setup $hold $slews $caps]

# The margin covers the difference between this extraction and sign-off's.
set hold_margin $::env(ECO_HOLD_MARGIN)

# Pins over their slew limit at either corner, as sta reports them
proc slew_violators { } {
  global build_dir
  set report $build_dir/reports/5_3_eco_slew.rpt
  report_check_types -max_slew -violators -no_line_splits > $report
  set channel [open $report]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  close $channel
  return [lsort -unique $pins]
}

proc drive_strength { master } {
  if { ![regexp {x([0-9]*)(p([0-9]+))?f?_ASAP7} $master -> whole - fraction] } {
    return 0
  }
  return [expr { ($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : double("0.$fraction")) }]
}

# Stronger cells of the same function and threshold flavour, weakest first
proc stronger_masters { master } {
  if { ![regexp {^(.*?)x[0-9p]+f?(_ASAP7_75t_\w+)$} $master -> base suffix] } {
    return {}
  }
  set strength [drive_strength $master]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach cell [$lib getMasters] {
      set name [$cell getName]
      if { [regexp "^${base}x\[0-9p\]+f?${suffix}\$" $name] && [drive_strength $name] > $strength
           && ![string match {*x1p*} $name] && ![string match {*xp*} $name] && ![string match {DFFHQx4*} $name] } {
        lappend found [list $name [drive_strength $name]]
      }
    }
  }
  return [lmap entry [lsort -real -index 1 $found] { lindex $entry 0 }]
}

proc net_violates { net violators } {
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [get_full_name $pin] in $violators } {
      return 1
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if { [get_full_name $port] in $violators } {
      return 1
    }
  }
  return 0
}

# Sizing on the routed parasitics: the driver of a net over its slew limit
# takes the weakest stronger cell of its kind that clears the net without
# worsening setup at SS or hold at FF below zero. The master is swapped in
# the database, so the driven net keeps its extracted parasitics. A driver
# that no size clears gets a buffer halfway to its loads, for the route and
# the next round to judge.
proc size_for_slew { } {
  set block [ord::get_db_block]
  set violators [slew_violators]
  set drivers [dict create]
  foreach name $violators {
    set object [get_pins -quiet $name]
    if { $object eq "" } {
      set object [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $object]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if { $driver eq "" } {
      utl::warn FLW 52 "no cell drives the net of $name"
      continue
    }
    if { [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" } {
      utl::warn FLW 51 "slew over the limit on the clock net [get_full_name $net], left to the tree"
      continue
    }
    dict set drivers $driver $net
  }

  set resized 0
  set buffered 0
  dict for { driver net } $drivers {
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set inst_name [get_full_name $cell]
    set net_name [get_full_name $net]
    set original [$inst getMaster]
    set setup [expr { min(0.0, [sta::time_sta_ui [sta::worst_slack_scene slow max]]) }]
    set hold [expr { min(0.0, [sta::time_sta_ui [sta::worst_slack_scene fast min]]) }]
    set chosen ""
    set candidates [expr { [$original isBlock] ? {} : [stronger_masters [$original getName]] }]
    foreach name $candidates {
      if { ![$inst swapMaster [[ord::get_db] findMaster $name]] } {
        continue
      }
      if { ![net_violates $net [slew_violators]] && [sta::time_sta_ui [sta::worst_slack_scene slow max]] >= $setup
           && [sta::time_sta_ui [sta::worst_slack_scene fast min]] >= $hold } {
        set chosen $name
        break
      }
    }
    if { $chosen ne "" } {
      utl::report "slew: $inst_name [$original getName] -> $chosen"
      $inst setPlacementStatus PLACED
      incr resized
      continue
    }
    if { [llength $candidates] > 0 } {
      $inst swapMaster $original
    }

    # halfway between the driver's pin and the mean of its loads
    set dbu [$block getDbUnitsPerMicron]
    set x0 [[[sta::sta_to_db_pin $driver] getBBox] xCenter]
    set y0 [[[sta::sta_to_db_pin $driver] getBBox] yCenter]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if { [llength $loads] == 0 } {
      utl::warn FLW 54 "slew over the limit on $net_name, which has no cell loads"
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      set box [[sta::sta_to_db_pin $load] getBBox]
      set sum_x [expr { $sum_x + [$box xCenter] }]
      set sum_y [expr { $sum_y + [$box yCenter] }]
    }
    set count [llength $loads]
    set x [expr { ($x0 + $sum_x / $count) / 2.0 / $dbu }]
    set y [expr { ($y0 + $sum_y / $count) / 2.0 / $dbu }]
    set tag [lindex $::vt_tags 0]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$tag -load_pins $loads -location [list $x $y] \
      -buffer_name slew_buffer -net_name slew_net
    utl::report "slew: buffer on $net_name at ([format %.2f $x], [format %.2f $y])"
    incr buffered
  }
  utl::report "slew sizing: [dict size $drivers] drivers, $resized resized, $buffered buffered"

  # A swapped cell's input nets lose their parasitics in sta, so the routed
  # ones are read again. The new buffers' nets have none until the route.
  global routed_spef
  if { $resized + $buffered > 0 } {
    read_spef -corner slow $routed_spef
    read_spef -corner fast $routed_spef
    utl::report "slew after sizing: [llength [slew_violators]] pins over the limit"
  }
}

proc signal_nets { block } {
  set nets {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [lsearch {POWER GROUND} [$net getSigType]] < 0 } {
      lappend nets $net
    }
  }
  return $nets
}

proc destroy_wires { nets } {
  set count 0
  foreach net $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

proc repair_routed { hold_margin } {
  global build_dir round last_round setup hold slews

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

  # Sizing on the extracted parasitics comes first: repair_design buffers on
  # its own wire estimates, and run 7's routed top kept 8 of its 29 slew
  # misses through it.
  global_route -start_incremental
  if { $slews > 0 } {
    size_for_slew
  }
  if { $round == 1 } {
    repair_design -slew_margin 10 -cap_margin 10 -verbose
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

  # A router that stops (a pin without an access point, DRT-1231) or leaves
  # violations hands over to a full route in a fresh session, since a second
  # detailed route in this one starts from the first one's state.
  set report $build_dir/reports/5_3_eco_drc.rpt
  # the router writes its report only when there are violations
  file delete -force $report
  set failed [catch { detailed_route -output_drc $report -verbose 1 } message]
  if { $failed || [route_violations $report] > 0 || ![design_is_routed] } {
    utl::warn FLW 22 "incremental detailed route failed ([expr { $failed ? $message : "violations left" }]),\
      routing every net again"
    exec openroad -exit -no_init -no_splash -threads [thread_count] \
      -log $build_dir/logs/5_3_eco_reroute.log $::env(FLOW_DIR)/reroute.tcl >@ stdout 2>@ stderr
    exit 0
  }
  utl::report "routing violations 0"
  save_stage 5_3_eco.odb

  read_extracted 5_3_eco
  report_built_stage 5_3_eco
  lassign [routed_figures] setup hold slews caps
  utl::report [format "round %d, repaired: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $round $setup $hold $slews $caps]
  if { ($slews > 0 || $hold < $hold_margin) && $round < $last_round } {
    set ::env(ECO_ROUND) [expr { $round + 1 }]
    exec openroad -exit -no_init -no_splash -threads [thread_count] \
      -log $build_dir/logs/5_3_eco_round$::env(ECO_ROUND).log $::env(FLOW_DIR)/eco.tcl >@ stdout 2>@ stderr
  }
}

# Extraction drops the detailed router's patches, so this stage never saves
# the database after it: run 6's first partition, saved so, read 14,613 M2
# area misses in sign-off's routing check. Without a repair the routed
# database passes on as it is.
if { $hold >= $hold_margin && $slews == 0 } {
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
