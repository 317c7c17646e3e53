# Each clock's registers, by leaf net, and each partition clock pin, counting
# its own latency from the view, are brought up to the latest of them. The
# delay goes in as high in the tree as every sink below allows, so that
# branches share it. Chains on each leaf net took 2,300 buffers and put them
# outside the common clock path, where the derates of both ends of a scan
# link or a short path count against hold. The needs are all taken on the
# parasitics in force; prepare is run before the first buffer goes in.
proc sink_arrival { pin } {
  set arrival [pin_arrival $pin slow]
  if { [get_property [get_cells -of_objects $pin] ref_name] eq "liu_lane_pair" } {
    set arrival [expr { $arrival + [view_latency slow] }]
  }
  return $arrival
}

# clock input and output of a tree buffer, inverter or clock gate
proc tree_pins { inst } {
  # the clock port's driver is the top instance, which has no cell
  if { $inst eq "NULL" || [catch { get_property $inst ref_name } cell] } {
    return {}
  }
  if { [string match BUF* $cell] || [string match INV* $cell] } {
    return [list [$inst find_pin A] [$inst find_pin Y]]
  } elseif { [string match ICG* $cell] } {
    return [list [$inst find_pin CLK] [$inst find_pin GCLK]]
  }
  return {}
}

proc tree_parent { net } {
  set drivers [sta::net_driver_pins $net]
  if { [llength $drivers] != 1 } {
    return ""
  }
  set pins [tree_pins [[lindex $drivers 0] instance]]
  return [expr { [llength $pins] == 2 ? [get_nets -of_objects [lindex $pins 0]] : "" }]
}

# Delay that every sink below the net can take, and the groups of its loads
# with their own needs: its registers together, each partition pin, and
# each branch.
proc branch_need { net } {
  global branch sinks
  set registers {}
  set groups {}
  set loads {}
  foreach pin [sta::net_load_pins $net] {
    lappend loads $pin
    set tree [tree_pins [$pin instance]]
    if { [llength $tree] == 2 && [lindex $tree 0] eq $pin } {
      # the tree builder's dummy loads drive nothing
      set child [get_nets -quiet -of_objects [lindex $tree 1]]
      if { $child ne "" && $child ne "NULL" } {
        lappend groups [list [list $pin] [branch_need $child] [get_full_name $child]]
      }
    } elseif { [dict exists $sinks $pin] } {
      if { [get_property [get_cells -of_objects $pin] ref_name] eq "liu_lane_pair" } {
        lappend groups [list [list $pin] [dict get $sinks $pin] ""]
      } else {
        lappend registers $pin
      }
    }
  }
  if { [llength $registers] > 0 } {
    set total [tcl::mathop::+ {*}[lmap pin $registers { dict get $sinks $pin }]]
    lappend groups [list $registers [expr { $total / [llength $registers] }] ""]
  }
  set need [tcl::mathfunc::min 1e30 {*}[lmap group $groups { lindex $group 1 }]]
  dict set branch [get_full_name $net] [dict create need $need groups $groups loads $loads]
  return $need
}

proc pad_chain { pins count } {
  global padded chains
  set dbu [expr { double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  # at the loads' centre: placed at their driver, a chain's last buffer drove
  # a long wire and reached 263 ps of slew at TT (run 5)
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr { $x + [$box xCenter] / $dbu }]
    set y [expr { $y + [$box yCenter] / $dbu }]
  }
  set location [list [expr { $x / [llength $pins] }] [expr { $y / [llength $pins] }]]
  for { set index 0 } { $index < $count } { incr index } {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets -of_objects [lindex $pins 0]] \
      -load_pins $pins -location $location -buffer_name clkpad_$padded -net_name clkpad_$padded
    incr padded
  }
  incr chains
}

# top down: the delay that all loads of the net share, then what each group
# needs beyond it
proc pad_branch { name applied } {
  global branch step
  set need [dict get $branch $name need]
  if { $need > 1e29 } {
    return
  }
  set shared [expr { max(0, round(($need - $applied) / $step)) }]
  if { $shared > 0 } {
    pad_chain [dict get $branch $name loads] $shared
    set applied [expr { $applied + $shared * $step }]
  }
  foreach group [dict get $branch $name groups] {
    lassign $group pins group_need child
    if { $child ne "" } {
      pad_branch $child $applied
      continue
    }
    set count [expr { max(0, round(($group_need - $applied) / $step)) }]
    if { $count > 0 } {
      pad_chain $pins $count
    }
  }
}

proc balance_clocks { { prepare "" } } {
  global branch sinks step padded chains
  set step 24.0
  set padded 0
  set chains 0
  set branch [dict create]
  set sinks [dict create]
  set roots [dict create]
  sta::worst_slack_scene slow max
  foreach clock [all_clocks] {
    # target: the latest leaf net's mean or partition pin
    set arrivals [dict create]
    set groups [dict create]
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
      if { [llength [tree_pins [$pin instance]]] == 2 } {
        continue
      }
      set arrival [sink_arrival $pin]
      dict set arrivals $pin $arrival
      if { [get_property [get_cells -of_objects $pin] ref_name] eq "liu_lane_pair" } {
        dict set groups [get_full_name $pin] [list $arrival]
      } else {
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $arrival
      }
    }
    set target 0.0
    dict for {name times} $groups {
      set target [expr { max($target, [tcl::mathop::+ {*}$times] / [llength $times]) }]
    }
    dict for {pin arrival} $arrivals {
      dict set sinks $pin [expr { $target - $arrival }]
      set net [get_nets -of_objects $pin]
      while { [set parent [tree_parent $net]] ne "" } {
        set net $parent
      }
      dict set roots [get_full_name $net] $net
    }
    utl::report "[get_name $clock]: [dict size $groups] clock nets and pins to be padded up to\
      [format %.1f $target] ps"
  }
  dict for {name net} $roots {
    branch_need $net
  }
  uplevel #0 $prepare
  dict for {name net} $roots {
    pad_branch $name 0.0
  }
  utl::report "clock padding buffers $padded in $chains chains"
}
