proc scan_flops { cells } {
  set flops {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match SDF* [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  return $flops
}

# Flops are ordered in a serpentine over bands 5.4 um wide, so that every link
# is short. The bands stack along the core's long side, so on the top's strip
# they are columns and no band crosses the partitions.
proc serpentine { flops } {
  set core [[ord::get_db_block] getCoreArea]
  set columns [expr { [$core dx] > [$core dy] }]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if { $columns } {
      lassign [list $y $x] x y
    }
    set band [expr { $y / 5400 }]
    set key [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc output_net { inst } {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $output connect $net
  }
  return $net
}

# first stage of a two-flop synchroniser (register meta)
proc first_stage { inst } {
  set leaf [lindex [split [$inst getName] /] end]
  return [regexp {^meta(\\?\[\d+\\?\])?\$} $leaf]
}

# source_net feeds the first SI; sink is the ITerm or BTerm that takes the chain's output
proc stitch_chain { name flops source_net sink } {
  # A chain or a chain's part never ends on a synchroniser's first stage: the
  # last flop that is none moves to the end.
  set last [llength $flops]
  while { $last > 0 && [first_stage [lindex $flops $last-1]] } {
    incr last -1
  }
  if { $last == 0 } {
    utl::error FLW 21 "scan chain $name holds only synchroniser first stages"
  }
  if { $last < [llength $flops] } {
    set moved [lindex $flops $last-1]
    set flops [lreplace $flops $last-1 $last-1]
    lappend flops $moved
  }

  set previous $source_net
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
  }
  $sink disconnect
  $sink connect $previous
  utl::report "scan chain $name: [llength $flops] flops"
}

proc clock_net { inst } {
  return [[[$inst findITerm CLK] getNet] getName]
}

# A link between flops on different clock gates, or between a gate and the
# free clock, sees the skew between their trees in the shift mode: 84% of
# such links in the partition needed hold buffers, against 10% of the others,
# and they took 2,804 of its 3,587 hold cells (run 17). So the flops of each
# clock net follow one another in their own serpentine, and the nets in a
# serpentine of their centres.
proc grouped_serpentine { flops } {
  set members [dict create]
  foreach inst $flops {
    dict lappend members [clock_net $inst] $inst
  }
  set centres {}
  dict for {net group} $members {
    set x 0
    set y 0
    foreach inst $group {
      lassign [$inst getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    set count [llength $group]
    lappend centres [list [expr { $x / $count }] [expr { $y / $count }] $net]
  }
  set core [[ord::get_db_block] getCoreArea]
  set columns [expr { [$core dx] > [$core dy] }]
  set keyed {}
  foreach centre $centres {
    lassign $centre x y net
    if { $columns } {
      lassign [list $y $x] x y
    }
    set band [expr { $y / 5400 }]
    lappend keyed [list $band [expr { $band % 2 ? -$x : $x }] $net]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[serpentine [dict get $members [lindex $item 2]]]
  }
  return $ordered
}

# Chains differ by one flop at most. The partition's longer chains come first
# and the top's last, so the top's full chains stay within a few flops.
proc stitch_chains { flops sources sinks } {
  set chains [llength $sources]
  set ordered [grouped_serpentine $flops]
  set count [llength $ordered]
  set length [expr { $count / $chains }]
  set longer [expr { $count % $chains }]
  set top [expr { $::env(DESIGN_NAME) eq "liu_top" }]
  set start 0
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set size $length
    if { $top ? $chain >= $chains - $longer : $chain < $longer } {
      incr size
    }
    set part [lrange $ordered $start [expr { $start + $size - 1 }]]
    incr start $size
    stitch_chain $chain $part [lindex $sources $chain] [lindex $sinks $chain]
  }

  # the tie cells and buffers that drove the scan outputs
  remove_unloaded_cells
}

# The top's clock branches, west to east: those of pairs 0 and 1, the row
# engine's between pairs 2 and 3, and those of pairs 4 and 5. Each register
# belongs to the branch whose tap lies nearest in x. Taps stand at the
# partitions' clock pins, and the row engine's halfway between pairs 2 and 3.
proc clock_taps { } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq "liu_lane_pair" } {
      set pins([pair_index [$inst getName]]) [[[$inst findITerm clk_core] getBBox] xCenter]
    }
  }
  return [list $pins(0) $pins(1) [expr { ($pins(2) + $pins(3)) / 2 }] $pins(4) $pins(5)]
}

proc clock_region { taps x } {
  set region 0
  set distance [expr { abs($x - [lindex $taps 0]) }]
  for { set index 1 } { $index < [llength $taps] } { incr index } {
    set d [expr { abs($x - [lindex $taps $index]) }]
    if { $d < $distance } {
      set region $index
      set distance $d
    }
  }
  return $region
}

proc lockup_latch { name data clock x y } {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  return $output
}

# The top's core flops follow pair 5 on each chain and end at the west edge,
# so that every partition input stays as the RTL wires it. Each chain takes
# a band of the strip's height with an equal share of the flops and runs
# east to west through it, branch by branch, with each clock net's flops
# together in columns 5.4 um wide. A lockup latch, open
# while the clock is low, follows pair 5 and each change of clock branch, so
# a link between branches holds for half a cycle.
proc stitch_top_chains { flops sources sinks clock } {
  set chains [llength $sources]
  set taps [clock_taps]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list $y $x $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set count [llength $keyed]
  set start 0
  set latches 0
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set size [expr { $count / $chains + ($chain < $count % $chains) }]
    # each branch east to west, and in it each clock net's flops together,
    # the nets from east to west
    set members [dict create]
    foreach item [lrange $keyed $start [expr { $start + $size - 1 }]] {
      lassign $item y x inst
      dict lappend members [list [clock_region $taps $x] [clock_net $inst]] $inst
    }
    incr start $size
    set groups {}
    dict for {key group} $members {
      set x 0
      foreach inst $group {
        incr x [lindex [$inst getLocation] 0]
      }
      lappend groups [list [lindex $key 0] [expr { $x / [llength $group] }] $group]
    }
    set ordered {}
    foreach item [lsort -integer -decreasing -index 0 [lsort -integer -decreasing -index 1 $groups]] {
      set band {}
      foreach inst [lindex $item 2] {
        lassign [$inst getLocation] x y
        set column [expr { $x / 5400 }]
        lappend band [list [expr { -$column }] [expr { $column % 2 ? -$y : $y }] $inst]
      }
      lappend ordered {*}[lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $band]] { lindex $entry 2 }]
    }

    # a chain never ends on a synchroniser's first stage
    set last [llength $ordered]
    while { $last > 0 && [first_stage [lindex $ordered $last-1]] } {
      incr last -1
    }
    if { $last < [llength $ordered] } {
      set moved [lindex $ordered $last-1]
      set ordered [lreplace $ordered $last-1 $last-1]
      lappend ordered $moved
    }

    # the first latch beside pair 5's scan output, the others at the flop
    # that drives them
    set source [lindex $sources $chain]
    set box [[$source getFirstOutput] getBBox]
    set x [expr { [$box xMin] - 2000 }]
    set y [$box yMin]
    set previous [lockup_latch scan_lockup_${chain}_0 $source $clock $x $y]
    incr latches
    set region ""
    set link 0
    foreach inst $ordered {
      lassign [$inst getLocation] x y
      set here [clock_region $taps $x]
      if { $region ne "" && $here != $region } {
        lassign [$last getLocation] x y
        set previous [lockup_latch scan_lockup_${chain}_[incr link] $previous $clock $x $y]
        incr latches
      }
      set region $here
      set last $inst
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [output_net $inst]
    }
    set sink [lindex $sinks $chain]
    $sink disconnect
    $sink connect $previous
    utl::report "scan chain $chain: [llength $ordered] top flops after pair 5"
  }
  utl::report "scan lockup latches $latches"

  # the cells that drove the scan outputs
  remove_unloaded_cells
}
