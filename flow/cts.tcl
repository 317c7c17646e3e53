source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/built.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/balance.tcl
read_kit_corners
read_db $build_dir/3_place.odb
read_constraints

set block [ord::get_db_block]

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers, so their clock pins join the register tree once
# it is built.
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni {fakeregfile_64x64 fakeregfile_128x64} } {
    continue
  }
  set pins {}
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    lappend pins $iterm
    $iterm disconnect
  }
  lappend srams [list $inst $net $pins]
}

# The top's core clock is a trunk of placed buffers along the strip's middle
# row, from the south-centre pin out to the partitions' clock pins, which
# all lie on that row, and to one tap for each branch of the top's own
# registers. The tree builder with its stock root left the strip's ends
# about 100 ps behind its middle, and padding then clocked the registers
# 819 to 887 ps after the pin at SS (run 6). Pins 0 to 2 hang from a buffer
# in the channel east of pair 1, pins 3 to 5 from one west of pair 4, so
# every pin is three buffers from the clock pin, and the row engine's tap
# stands at the root. A branch's registers are fed beside its partition's
# pin, so that paths between them share the clock as far as that point.
proc trunk_buffer { name input x y { cell BUFx16f_ASAP7_75t_L } } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr { round($x - $width / 2) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc data_source { net } {
  while { [set driver [$net getFirstOutput]] ne "NULL" } {
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc build_trunk { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set offset [expr { round(4.2 * $dbu) }]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "liu_lane_pair" } {
      set index [pair_index [$inst getName]]
      set pairs($index) $inst
      set box [[$inst findITerm clk_core] getBBox]
      set pin_x($index) [$box xCenter]
      set pin_y [$box yCenter]
      # the tap stands in the channel beside the pin, away from its partition
      set outline [$inst getBBox]
      set inner [expr { ([$outline xMin] + [$outline xMax]) / 2 }]
      set tap_x($index) [expr { $pin_x($index) + ($pin_x($index) > $inner ? $offset : -$offset) }]
    }
  }
  set port_net [[$block findBTerm clk_core] getNet]
  set sinks {}
  foreach iterm [$port_net getITerms] {
    lappend sinks $iterm
    $iterm disconnect
  }

  set centre [expr { ($pin_x(2) + $pin_x(3)) / 2 }]
  set root [trunk_buffer clk_trunk_root $port_net $centre $pin_y]
  set west [trunk_buffer clk_trunk_west $root $tap_x(1) $pin_y]
  set east [trunk_buffer clk_trunk_east $root $tap_x(4) $pin_y]
  foreach index {0 1 2 3 4 5} {
    set side [expr { $index < 3 ? $west : $east }]
    set pin_net($index) [trunk_buffer clk_trunk_pair$index $side $tap_x($index) $pin_y]
    [$pairs($index) findITerm clk_core] connect $pin_net($index)
  }
  set taps [list [trunk_buffer clk_tap_pair0 $west $tap_x(0) $pin_y BUFx12_ASAP7_75t_L] \
    [trunk_buffer clk_tap_pair1 $west $tap_x(1) $pin_y BUFx12_ASAP7_75t_L] \
    [trunk_buffer clk_tap_centre $root $centre $pin_y BUFx12_ASAP7_75t_L] \
    [trunk_buffer clk_tap_pair4 $east $tap_x(4) $pin_y BUFx12_ASAP7_75t_L] \
    [trunk_buffer clk_tap_pair5 $east $tap_x(5) $pin_y BUFx12_ASAP7_75t_L]]

  # registers, clock gates and lockup latches to their branch's tap; a
  # lockup latch takes the clock of the register that drives it
  set centres [clock_taps]
  set counts {0 0 0 0 0}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set anchor $inst
    if { [string match scan_lockup_* [$inst getName]] } {
      set anchor [data_source [[$inst findITerm D] getNet]]
      if { $anchor ne "NULL" && [[$anchor getMaster] isBlock] } {
        lappend partition_lockups([pair_index [$anchor getName]]) $iterm
        continue
      }
      if { $anchor eq "NULL" } {
        set anchor $inst
      }
    }
    set region [clock_region $centres [lindex [$anchor getLocation] 0]]
    $iterm connect [lindex $taps $region]
    lset counts $region [expr { [lindex $counts $region] + 1 }]
  }
  # The latches behind a partition's scan outputs (pair 5's only, where the
  # chains leave the partitions) take its clock from a buffer of their own,
  # fed as the partition's pin buffer is, beside them. Hung from the pin's
  # net, pair 5's eight latches stand 47 to 54 um south of its pin, and the
  # padding that balancing puts in front of them drew that wire onto the
  # pin's net: 33 ps of clock slew at the pin at SS on placement parasitics
  # against 24 to 25 ps at the other five (run 13), about 54 ps against 26
  # once routed (run 10).
  foreach index [lsort [array names partition_lockups]] {
    set x 0
    set y 0
    foreach iterm $partition_lockups($index) {
      lassign [[$iterm getInst] getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    set count [llength $partition_lockups($index)]
    set side [expr { $index < 3 ? $west : $east }]
    set net [trunk_buffer clk_lockup_pair$index $side [expr { $x / $count }] [expr { $y / $count }] BUFx12_ASAP7_75t_L]
    foreach iterm $partition_lockups($index) {
      $iterm connect $net
    }
    utl::report "clock of the $count lockup latches behind pair $index from clk_lockup_pair$index"
  }
  utl::report "clock trunk: pins at x [lmap index {0 1 2 3 4 5} { format %.1f [expr { $pin_x($index) / double($dbu) }] }],\
    branch sinks $counts"

  # The trunk's nets at double spacing and the layers' minimum width. M6 and
  # M7 allow only 32, 160, 288, 416 and 544 nm (the LEF's width table, and
  # M6.W.3 and M7.W.3 in the deck), so the 64 nm of double width was illegal
  # there (run 14), and wider wires on M5 left 36 RectOnly violations that 12
  # routing passes did not clear (run 7).
  create_ndr -name clock_trunk -spacing {M4:M7 *2}
  foreach net [concat [list $port_net $root $west $east] [lmap index {0 1 2 3 4 5} { set pin_net($index) }]] {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  return $taps
}

# tree
estimate_parasitics -placement
repair_clock_inverters
# Clusters of 30 within 50 um cut a level off the stock tree and the spread
# of the arrivals from about 60 to 25 ps. At the top, whose leaves route
# through congestion, such leaves reached 60 to 90 ps of slew at TT (run 5),
# so its clusters are smaller. Below a built trunk, only the listed nets get
# a tree, so the gated nets and the configuration clock are listed too.
# Dummy loads drive nets that extraction leaves without parasitics, which
# stopped flat timing (run 5), so the tree builder makes none.
set tree_args [list -buf_list $::env(CTS_BUFFER) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load]
if { $design eq "liu_top" } {
  set clock_nets [lmap net [build_trunk] { $net getName }]
  lappend clock_nets [[[$block findBTerm clk_cfg] getNet] getName]
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  clock_tree_synthesis {*}$tree_args -clk_nets [join $clock_nets " "]
} else {
  clock_tree_synthesis {*}$tree_args
}

# ungated leaf buffers of the tree that the net fed
proc leaf_buffers { root } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match clkbuf_leaf_* [$inst getName]] } {
      continue
    }
    set driver $inst
    while { 1 } {
      set net [[$driver findITerm A] getNet]
      if { $net eq $root } {
        lappend found $inst
        break
      }
      set source [$net getFirstOutput]
      if { $source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]] } {
        break
      }
      set driver [$source getInst]
    }
  }
  return $found
}

proc nearest { iterm insts } {
  set pin [$iterm getBBox]
  set best ""
  set distance 0
  foreach inst $insts {
    set box [$inst getBBox]
    set d [expr { abs([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) \
      + abs([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) }]
    if { $best eq "" || $d < $distance } {
      set best $inst
      set distance $d
    }
  }
  return $best
}

# Each SRAM gets a buffer of its own beside the nearest leaf buffer, fed from
# the same net, because its two clock pins would load a leaf with 50 fF.
set index 0
foreach sram $srams {
  lassign $sram inst net pins
  if { ![info exists leaves($net)] } {
    set leaves($net) [leaf_buffers $net]
  }
  if { [llength $leaves($net)] == 0 } {
    utl::error FLW 30 "no leaf buffer of [$net getName] for the SRAM clock pins"
  }
  set leaf [nearest [lindex $pins 0] $leaves($net)]
  set name clkbuf_sram_$index
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  # a net may not share the buffer's name in the written netlist
  set clock [odb::dbNet_create $block sram_clock_$index]
  $clock setSigType CLOCK
  [$buffer findITerm Y] connect $clock
  foreach iterm $pins {
    $iterm connect $clock
  }
  utl::report "[$inst getName] clocked by $name beside [$leaf getName]"
  incr index
}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# the top's branches and partition pins to one arrival
if { $::env(BALANCE_LEAVES) } {
  balance_clocks
  estimate_parasitics -placement
  save_stage 4_1_tree.odb
}
report_built_stage 4_1_tree

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_setup_hold $::env(HOLD_MARGIN) $::env(SETUP_MARGIN)
detailed_placement

# legalising the hold buffers moves their neighbours
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_built_stage 4_cts
save_stage 4_cts.odb
