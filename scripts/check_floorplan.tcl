# openroad -exit -no_init scripts/check_floorplan.tcl, with DESIGN_NAME, DATABASE
# (.odb, or .def beside the kit's LEFs) and FLOW_CONFIG set

set design $::env(DESIGN_NAME)
set database $::env(DATABASE)
set flow_config $::env(FLOW_CONFIG)
source [file dirname [info script]]/check_database.tcl

read_database floorplan $design $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
set die_urx [microns [$die xMax]]
set die_ury [microns [$die yMax]]
puts "floorplan $design: die [format %.3f $die_urx] x [format %.3f $die_ury] um, core\
  [format %.3f [expr { $core_urx - $core_llx }]] x [format %.3f [expr { $core_ury - $core_lly }]] um"

# targets by level
switch $design {
  liu_lane_pair {
    set top_layer M5
    set chains 8
    set utilization_limit 54.0
  }
  liu_top {
    set top_layer M7
    set chains 9
    set utilization_limit 100.0
  }
  default {
    puts "FAIL floorplan: no targets for design $design"
    exit 1
  }
}

# routing layers in the flow's settings
set layer_settings {}
if { [file exists $flow_config] } {
  set handle [open $flow_config]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^\s*(?:export\s+)?(MIN|MAX)_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $line -> bound layer] } {
      dict set layer_settings $bound $layer
    }
  }
  close $handle
} else {
  miss "no flow settings $flow_config"
}
if { ![dict exists $layer_settings MAX] } {
  miss "MAX_ROUTING_LAYER is not set in $flow_config"
} elseif { [dict get $layer_settings MAX] ne $top_layer } {
  miss "MAX_ROUTING_LAYER is [dict get $layer_settings MAX], the level routes up to $top_layer"
}
if { [dict exists $layer_settings MIN] } {
  set lowest [[$tech findLayer [dict get $layer_settings MIN]] getRoutingLevel]
  if { $lowest > 2 } {
    miss "MIN_ROUTING_LAYER [dict get $layer_settings MIN] leaves M1 and M2 unused"
  }
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if { [$block getMaxRoutingLayer] > $top_level } {
  miss "the database routes up to level [$block getMaxRoutingLayer], above $top_layer"
}

# pins within the layers
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { $layer ne "NULL" && [$layer getRoutingLevel] > $top_level } {
        miss "pin [$bterm getName] on [$layer getName], above $top_layer"
      }
    }
  }
}

# utilization: cells with taps, without fill and decap, plus macros, over the core
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [$master getType] eq "CORE_SPACER" } {
    continue
  }
  set cell_area [expr { $cell_area + $area }]
}
set core_area [expr { ($core_urx - $core_llx) * ($core_ury - $core_lly) }]
set utilization [expr { 100.0 * $cell_area / $core_area }]
puts "utilization [format %.1f $utilization]% of [format %.0f $core_area] um2"
if { $utilization > $utilization_limit } {
  miss "utilization [format %.1f $utilization]% is above $utilization_limit%"
}

# macros legal: placed, inside the core, on the grid, apart
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    miss "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    miss "macro $name lies outside the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    miss "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if { $other eq $inst || [$other getName] < $name } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      miss "macros $name and [$other getName] overlap"
    }
  }
}

# supplies connected
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType] } {
      incr floating
      if { $floating <= 5 } {
        miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if { $floating > 5 } {
  miss "[expr { $floating - 5 }] more supply pins are not on a supply net"
}

# pin sides
proc pin_side { bterm } {
  global block
  set die [$block getDieArea]
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box xMin] <= [$die xMin] } {
        lappend sides west
      } elseif { [$box xMax] >= [$die xMax] } {
        lappend sides east
      } elseif { [$box yMin] <= [$die yMin] } {
        lappend sides south
      } elseif { [$box yMax] >= [$die yMax] } {
        lappend sides north
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}

proc pin_x { bterm } {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
}

# each entry: port pattern, side, and the x span that the pins keep to
proc check_pins { groups } {
  global block
  foreach group $groups {
    lassign $group pattern side west east
    set found 0
    foreach bterm [$block getBTerms] {
      if { ![string match $pattern [$bterm getName]] } {
        continue
      }
      incr found
      set sides [pin_side $bterm]
      if { $sides ne $side } {
        miss "pin [$bterm getName] is on $sides, planned $side"
      } elseif { $west ne "" && ([pin_x $bterm] < $west || [pin_x $bterm] > $east) } {
        miss "pin [$bterm getName] at x [format %.2f [pin_x $bterm]] lies outside its lane, [format %.2f $west] to [format %.2f $east]"
      }
    }
    if { $found == 0 } {
      miss "no pin matches $pattern"
    }
  }
}

# scan chains: from each scan_in, through scan flops' SI and QN, to its scan_out
proc is_scan_flop { inst } {
  return [expr { [$inst findITerm SI] ne "NULL" && [[$inst getMaster] isSequential] }]
}

# the sinks of a net, through buffers and inverters
proc chain_sinks { net } {
  set sinks {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        if { [string match scan_in* $pin] } {
          lappend sinks [list macro $inst $pin]
        }
      } elseif { [is_scan_flop $inst] } {
        if { $pin eq "SI" } {
          lappend sinks [list flop $inst]
        }
      } elseif { [regexp {^(BUF|INV|HB)} [$master getName]] || [string match scan_lockup_* [$inst getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc flop_output { inst } {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# follows one chain; returns the flops in order and the macros crossed
proc trace_chain { index } {
  global block
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    miss "scan_in\[$index\] is missing or unconnected"
    return {}
  }
  set net [$bterm getNet]
  set flops {}
  set crossed {}
  set visited {}
  while { 1 } {
    set sinks [chain_sinks $net]
    if { [llength $sinks] != 1 } {
      miss "chain $index forks or stops after [llength $flops] flops ([llength $sinks] scan loads)"
      return [list $flops $crossed]
    }
    set sink [lindex $sinks 0]
    switch [lindex $sink 0] {
      port {
        if { [lindex $sink 1] ne "scan_out\[$index\]" } {
          miss "chain $index ends at [lindex $sink 1]"
        }
        return [list $flops $crossed]
      }
      macro {
        lassign $sink kind inst pin
        if { $pin ne "scan_in\[$index\]" } {
          miss "chain $index enters [$inst getName] at $pin"
          return [list $flops $crossed]
        }
        lappend crossed [$inst getName]
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        if { $net eq "NULL" } {
          miss "chain $index leaves [$inst getName] on no net"
          return [list $flops $crossed]
        }
      }
      flop {
        set inst [lindex $sink 1]
        if { [dict exists $visited [$inst getName]] } {
          miss "chain $index loops at [$inst getName]"
          return [list $flops $crossed]
        }
        dict set visited [$inst getName] 1
        lappend flops $inst
        set net [flop_output $inst]
        if { $net eq "NULL" } {
          miss "chain $index stops at [$inst getName], whose output is unconnected"
          return [list $flops $crossed]
        }
      }
    }
  }
}

proc check_chains { count } {
  global block
  set on_chain {}
  set lengths {}
  set order {}
  for { set index 0 } { $index < $count } { incr index } {
    lassign [trace_chain $index] flops crossed
    lappend lengths [llength $flops]
    lappend order $crossed
    foreach inst $flops {
      dict incr on_chain [$inst getName]
    }
    set last [lindex $flops end]
    # the first stage of a synchroniser is the register named meta
    if { $last ne "" && [regexp {(^|/)meta(\[|\$|$)} [$last getName]] } {
      miss "chain $index ends on the synchroniser stage [$last getName]"
    }
  }
  puts "scan chains: $count, flops [join $lengths {, }]"
  set plain 0
  set unchained 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] \
      || [string match scan_lockup_* [$inst getName]] } {
      continue
    }
    if { ![is_scan_flop $inst] } {
      incr plain
    } elseif { ![dict exists $on_chain [$inst getName]] } {
      incr unchained
    }
  }
  if { $plain > 0 } {
    miss "$plain flops have no scan input"
  }
  if { $unchained > 0 } {
    miss "$unchained scan flops are on no chain"
  }
  return $order
}

# partition: lanes side by side, SRAMs in each lane's west corners, pins by port group
if { $design eq "liu_lane_pair" } {
  set site 0.054
  set slot_width [expr { $site * round(($core_urx - $core_llx) / 2 / $site) }]
  set slot_edges [list $core_llx [expr { $core_llx + $slot_width }] $core_urx]
  set placed {}
  foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![regexp {g_lane\\?\[(\d)} $name -> slot] } {
      miss "macro $name belongs to no lane slot"
      continue
    }
    dict lappend placed $slot.$master $name
    set box [$inst getBBox]
    set x [microns [$box xMin]]
    set y [microns [$box yMin]]
    set height [microns [expr { [$box yMax] - [$box yMin] }]]
    set want_x [lindex $slot_edges $slot]
    switch $master {
      fakeregfile_64x64 { set want_y [expr { 0.048 * ceil($core_lly / 0.048 - 1e-6) }] }
      fakeregfile_128x64 { set want_y [expr { 0.048 * floor(($core_ury - $height) / 0.048 + 1e-6) }] }
      default {
        miss "unexpected macro $name ($master)"
        continue
      }
    }
    if { abs($x - $want_x) > $site || abs($y - $want_y) > 0.001 } {
      miss "macro $name at [format %.3f $x] [format %.3f $y], planned [format %.3f $want_x] [format %.3f $want_y]"
    }
    if { [$inst getOrient] ne "MY" } {
      miss "macro $name is [$inst getOrient], planned MY"
    }
  }
  foreach slot {0 1} {
    foreach master {fakeregfile_64x64 fakeregfile_128x64} {
      if { ![dict exists $placed $slot.$master] || [llength [dict get $placed $slot.$master]] != 1 } {
        miss "lane slot $slot needs exactly one $master"
      }
    }
  }

  # keep-outs: rows are cut 1.08 um beside each SRAM and 0.54 um above and below
  set halo_x [expr { round(1.08 * $dbu) }]
  set halo_y [expr { round(0.54 * $dbu) }]
  set intruders 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if { [$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x
           && [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y } {
        incr intruders
        if { $intruders <= 5 } {
          miss "[$inst getName] lies in the keep-out of [$macro getName]"
        }
      }
    }
  }
  if { $intruders > 5 } {
    miss "[expr { $intruders - 5 }] more cells lie in the SRAM keep-outs"
  }

  lassign $slot_edges west middle east
  check_pins [list \
    [list {rx_a_*} south $west $middle] \
    [list {rx_b_*} south $middle $east] \
    [list {tx_a_*} north $west $middle] \
    [list {tx_b_*} north $middle $east] \
    [list {row_*} east] \
    [list {aln_*} east] \
    [list {reg_*} east] \
    [list {scan_*} east] \
    [list clk_core east] \
    [list rst_n east]]

  check_chains $chains
}

# top: pairs 0 to 2 in R0 and 3 to 5 mirrored, narrow channels, lanes under their slots
if { $design eq "liu_top" } {
  set pairs {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] ne "liu_lane_pair" } {
      continue
    }
    if { ![regexp {(\d)\\?\]?\.u_pair$|u_pair(\d)$} [$inst getName] -> first second] } {
      miss "partition [$inst getName] has no pair number"
      continue
    }
    dict set pairs [expr { $first ne "" ? $first : $second }] $inst
  }
  if { [dict size $pairs] != 6 } {
    miss "[dict size $pairs] partitions placed, planned 6"
  }
  set previous_east ""
  set groups [list \
    [list {cfg_*} west] [list {scan_*} west] [list clk_cfg west] [list rst_cfg_n west] \
    [list clk_core south] [list rst_core_n south]]
  foreach pair [lsort -integer [dict keys $pairs]] {
    set inst [dict get $pairs $pair]
    set box [$inst getBBox]
    set west [microns [$box xMin]]
    set east [microns [$box xMax]]
    set want [expr { $pair < 3 ? "R0" : "MY" }]
    if { [$inst getOrient] ne $want } {
      miss "partition [$inst getName] is [$inst getOrient], planned $want"
    }
    if { $previous_east ne "" && $pair != 3 && $west - $previous_east > 12.0 } {
      miss "channel west of [$inst getName] is [format %.1f [expr { $west - $previous_east }]] um, at most 12"
    }
    set previous_east $east
    set half [expr { ($east - $west) / 2 }]
    foreach lane [list [expr { 2 * $pair }] [expr { 2 * $pair + 1 }]] offset {0 1} {
      set lane_west [expr { $west + $offset * $half }]
      set lane_east [expr { $lane_west + $half }]
      lappend groups [list rx_lane${lane}_* south $lane_west $lane_east]
      lappend groups [list tx_lane${lane}_* north $lane_west $lane_east]
    }
  }
  check_pins $groups

  set order [check_chains $chains]
  set partitions {}
  foreach pair {0 1 2 3 4 5} {
    if { [dict exists $pairs $pair] } {
      lappend partitions [[dict get $pairs $pair] getName]
    }
  }
  foreach crossed [lrange $order 0 7] index {0 1 2 3 4 5 6 7} {
    if { $crossed ne $partitions } {
      miss "chain $index crosses [join $crossed {, }], planned [join $partitions {, }]"
    }
  }
  if { [llength [lindex $order 8]] > 0 } {
    miss "the clk_cfg chain crosses partitions"
  }
}

if { [llength $misses] > 0 } {
  puts "FAIL floorplan $design: [llength $misses] misses"
  exit 1
}
puts "PASS floorplan $design"
