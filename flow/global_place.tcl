source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
load_stage 2_floorplan.odb

set block [ord::get_db_block]

# Constant nets: synthesis gives a tie cell a buffer and one net to all of
# its loads, and repair leaves constants alone, since they have no timing.
# Two such nets ran across the routed top to six channel registers each and
# had its worst slews (1.7 ns at SS, run 5). The buffers go, and every load
# gets a tie cell of its own, which placement puts beside it.
set tie_buffers {}
set tie_ports {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^TIE(HI|LO)x1_ASAP7_75t_} [$master getName] -> kind] } {
    continue
  }
  set port [expr { $kind eq "HI" ? "H" : "L" }]
  lappend tie_ports [$master getName]/$port
  set net [[$inst findITerm $port] getNet]
  if { $net eq "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { ![string match BUFx* [[$load getMaster] getName]] } {
      continue
    }
    set out [[$load findITerm Y] getNet]
    if { $out ne "NULL" && [llength [$out getBTerms]] == 0 } {
      lappend tie_buffers [get_cells [$load getName]]
    }
  }
}
if { [llength $tie_buffers] > 0 } {
  remove_buffers {*}$tie_buffers
}
foreach port [lsort -unique $tie_ports] {
  repair_tie_fanout -separation 1 $port
}
utl::report "tie cells: [llength $tie_buffers] buffers removed, [llength [lsort -unique $tie_ports]] tie masters spread to their loads"

# The top's overflow lies in the row-bus corridor over the inner partitions,
# which cell inflation cannot relieve, so its routability loop is left out.
set routability [expr { $design eq "liu_top" ? {} : {-routability_driven} }]
global_placement -timing_driven {*}$routability -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# scan chains by location
set sources {}
set sinks {}
if { $design eq "liu_lane_pair" } {
  for { set chain 0 } { $chain < 8 } { incr chain } {
    lappend sources [port_net scan_in\[$chain\]]
    lappend sinks [$block findBTerm scan_out\[$chain\]]
  }
  stitch_chains [scan_flops [all_registers -cells]] $sources $sinks
} else {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "liu_lane_pair" } {
      set pairs([pair_index [$inst getName]]) $inst
    }
  }
  for { set chain 0 } { $chain < 8 } { incr chain } {
    lappend sources [[$pairs(5) findITerm scan_out\[$chain\]] getNet]
    lappend sinks [$block findBTerm scan_out\[$chain\]]
  }
  stitch_top_chains [scan_flops [all_registers -clock clk_core -cells]] $sources $sinks \
    [[$block findBTerm clk_core] getNet]

  # the configuration clock's chain
  stitch_chains [scan_flops [all_registers -clock clk_cfg -cells]] \
    [list [port_net scan_in\[8\]]] [list [$block findBTerm scan_out\[8\]]]
}

# every port that switches gets its own buffer
buffer_ports
global_connect
save_stage 3_1_global_place.odb
