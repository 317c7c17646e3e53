source $::env(FLOW_DIR)/load.tcl
read_kit
read_verilog $build_dir/1_2_yosys.v
link_design $design
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partitions by query, numbered by their generate index
set pair_master [$db findMaster liu_lane_pair]
set pair_width [expr { [$pair_master getWidth] / double($dbu) }]
set pair_height [expr { [$pair_master getHeight] / double($dbu) }]
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $pair_master } {
    set pairs([pair_index [$inst getName]]) $inst
  }
}

# synthesized area of the top's own logic
set cell_area 0.0
set flop_growth 0.0
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_R]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [string match DFFHQN* [$master getName]] } {
    set flop_growth [expr { $flop_growth + ([$scan_flop getWidth] - [$master getWidth]) \
      * [$master getHeight] / double($dbu * $dbu) }]
  }
}

# The row-engine region holds the top's logic at about the partitions'
# density. The channels and edge bands are left for the pipeline flops and port
# buffers, because logic spread along them lengthens the row engine's wires.
set utilization 0.54
set layout_growth 0.15
set routed_area [expr { ($cell_area + $flop_growth) * (1 + $layout_growth) }]

set margin 1.08
set edge_band 4.32
set config_width 10.8
set channel 8.424
set die_height [expr { $pair_height + 2 * $edge_band }]
set core_height [expr { $die_height - 2 * $margin }]

# The row-engine region was sized from the first synthesis and fixed at RTL
# freeze with the outline, which every release keeps, so the plan from this
# synthesis is only reported against it. Partition origins stay on a 0.432 um
# grid (sites and M5 tracks), so the gap is 0.216 above a multiple of it; the
# east end mirrors the west.
set planned_width [expr { $routed_area / $utilization / $core_height }]
set engine_width 110.376
set die_width [expr { 2 * $config_width + 6 * $pair_width + 4 * $channel + $engine_width }]

utl::report "cells [format %.1f $cell_area] um2, scan growth [format %.1f $flop_growth],\
  routed plan [format %.1f $routed_area] um2, [format %.3f $planned_width] um of row-engine region"
utl::report "die [format %.3f $die_width] x [format %.3f $die_height] um,\
  row-engine region [format %.3f $engine_width] um, channels $channel um"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $die_width - $margin }] [expr { $die_height - $margin }]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# pairs 0 to 2 in R0 and 3 to 5 mirrored, so that every row-bus edge faces the row engine
set x $config_width
for { set pair 0 } { $pair < 6 } { incr pair } {
  set orientation [expr { $pair < 3 ? "R0" : "MY" }]
  place_macro -macro_name [$pairs($pair) getName] -location [list $x $edge_band] \
    -orientation $orientation -exact
  $pairs($pair) setPlacementStatus FIRM
  set x [expr { $x + $pair_width + ($pair == 2 ? $engine_width : $channel) }]
}

# Each lane's PHY ports lie straight south and north of the partition's own
# pins for that lane, bit for bit.
proc lane_pins { inst side direction lane edge } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set y [expr { ($edge eq "bottom" ? [$die yMin] : [$die yMax]) / double($dbu) }]
  set names [list ${direction}_${side}_valid ${direction}_lane${lane}_valid]
  for { set bit 0 } { $bit < 67 } { incr bit } {
    lappend names ${direction}_${side}_data\[$bit\] ${direction}_lane${lane}_data\[$bit\]
  }
  foreach {pair_pin top_pin} $names {
    set box [[$inst findITerm $pair_pin] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    place_pin -pin_name $top_pin -layer M5 -location [list $x $y] -pin_size {0.024 0.192} \
      -force_to_die_boundary
  }
}

for { set pair 0 } { $pair < 6 } { incr pair } {
  if { $pair < 3 } {
    set lanes [list a [expr { 2 * $pair }] b [expr { 2 * $pair + 1 }]]
  } else {
    set lanes [list a [expr { 2 * $pair + 1 }] b [expr { 2 * $pair }]]
  }
  foreach {side lane} $lanes {
    lane_pins $pairs($pair) $side rx $lane bottom
    lane_pins $pairs($pair) $side tx $lane top
  }
}

# clock and reset at the centre of the south edge, in the row-engine region
set centre [expr { $die_width / 2 }]
spread_pins {clk_core rst_core_n} bottom [expr { $centre - 0.5 }] [expr { $centre + 0.5 }]

# configuration, its clock and scan at the west end, where every chain ends
set west_pins [concat clk_cfg rst_cfg_n [bus_pins cfg_in_*] [bus_pins cfg_out_*] \
  scan_en [bus_pins scan_in*] [bus_pins scan_out*]]
spread_pins $west_pins left 6.0 [expr { $die_height - 6.0 }]

# cells that drive nothing
remove_unloaded_cells

save_stage 2_1_floorplan.odb
