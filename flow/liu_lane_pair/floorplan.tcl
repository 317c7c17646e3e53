source $::env(FLOW_DIR)/load.tcl
read_kit
read_verilog $build_dir/1_2_yosys.v
link_design $design
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set macro_area 0.0
set flop_growth 0.0
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [string match DFFHQN* [$master getName]] } {
    set flop_growth [expr { $flop_growth + ([$scan_flop getWidth] - [$master getWidth]) \
      * [$master getHeight] / double($dbu * $dbu) }]
  }
}

# Utilization is held on the routed layout, so the core is planned for the
# scan flops plus the growth that the tree, hold and timing repair and taps
# add. The growth is that of run 6's partition after global routing, with its
# delay cells for hold: 6,842 um2 of cells against 6,373 um2 synthesized
# with scan flops (7.4%), where the first routed partition had grown 5.5%.
set utilization 0.54
set layout_growth 0.075
set routed_area [expr { ($cell_area + $flop_growth) * (1 + $layout_growth) }]
set core_area [expr { ($routed_area + $macro_area) / $utilization }]

# The outline was fixed at RTL freeze from run 6's plan, and every release
# keeps it, with the pins and macros that follow from it, so the plan above
# is only reported against it. The width is 0.216 above a multiple of
# 0.432 um, so that sites and M5 tracks stay on the top's grid in both the R0
# and the mirrored copies.
set site_width 0.054
set die_width 100.872
set die_height 150.12
set margin 1.08
set frozen_core [expr { ($die_width - 2 * $margin) * ($die_height - 2 * $margin) }]

utl::report "cells [format %.1f $cell_area] um2, scan growth [format %.1f $flop_growth],\
  macros [format %.1f $macro_area], core plan [format %.1f $core_area] um2"
utl::report "die $die_width x $die_height um, core [format %.1f $frozen_core] um2,\
  planned utilization there [format %.1f [expr { 100 * $utilization * $core_area / $frozen_core }]]%"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $die_width - $margin }] [expr { $die_height - $margin }]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M4-M5

set core [$block getCoreArea]
set core_llx [expr { [$core xMin] / double($dbu) }]
set core_lly [expr { [$core yMin] / double($dbu) }]
set core_urx [expr { [$core xMax] / double($dbu) }]
set core_ury [expr { [$core yMax] / double($dbu) }]
set slot_width [expr { $site_width * round(($core_urx - $core_llx) / 2 / $site_width) }]

# macros: per lane slot, the FIFO in the south-west corner and the delay line
# in the north-west corner, mirrored so that the pins face east into the lane
set macro_top 0.0
set macro_bottom $die_height
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {g_lane\\?\[(\d)\\?\]} $name -> slot] } {
    utl::error FLW 1 "no lane slot in macro name $name"
  }
  set x [expr { $core_llx + $slot * $slot_width }]
  set height [expr { [$master getHeight] / double($dbu) }]
  switch [$master getName] {
    fakeregfile_64x64 {
      # on the 48 nm M4 track grid, or the SRAM's M4 pins lie half a track off
      # and the detailed router finds no path to them (DRT-0255)
      set y [expr { 0.048 * ceil($core_lly / 0.048 - 1e-6) }]
      set macro_top [expr { max($macro_top, $y + $height) }]
    }
    fakeregfile_128x64 {
      set y [expr { 0.048 * floor(($core_ury - $height) / 0.048 + 1e-6) }]
      set macro_bottom [expr { min($macro_bottom, $y) }]
    }
    default {
      utl::error FLW 2 "unexpected macro [$master getName]"
    }
  }
  place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
  utl::report "macro $name at $x $y MY"
}

# pins: each lane's PHY ports over its slot, the rest on the centre-facing edge
set macro_width [expr { [[[ord::get_db] findMaster fakeregfile_64x64] getWidth] / double($dbu) }]
foreach slot {0 1} side {a b} {
  set west [expr { $core_llx + $slot * $slot_width + $macro_width + 2.0 }]
  set east [expr { $core_llx + ($slot + 1) * $slot_width - 1.0 }]
  spread_pins [concat [bus_pins rx_${side}_data*] rx_${side}_valid] bottom $west $east
  spread_pins [concat [bus_pins tx_${side}_data*] tx_${side}_valid] top $west $east
}

# east edge, south to north: alignment and scan, row out, clock, row in, register bus
set middle [expr { $die_height / 2 }]
spread_pins {clk_core rst_n} right [expr { $middle - 0.5 }] [expr { $middle + 0.5 }]
spread_pins [concat [bus_pins aln_*] scan_en [bus_pins scan_in*] [bus_pins scan_out*]] \
  right 2.0 [expr { $macro_top - 1.0 }]
spread_pins [concat [bus_pins row_out_a*] [bus_pins row_out_b*] row_out_valid] \
  right $macro_top [expr { $middle - 1.0 }]
spread_pins [concat row_in_valid [bus_pins row_in_a*] [bus_pins row_in_b*]] \
  right [expr { $middle + 1.0 }] $macro_bottom
spread_pins [concat reg_sel reg_write reg_read [bus_pins reg_addr*] [bus_pins reg_wdata*] \
    [bus_pins reg_rdata*] reg_rvalid] \
  right [expr { $macro_bottom + 1.0 }] [expr { $die_height - 2.0 }]

# cells that drive nothing
remove_unloaded_cells

save_stage 2_1_floorplan.odb
