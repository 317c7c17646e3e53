# Worst setup at SS, hold at FF, and slew and capacitance misses
proc routed_figures { } {
  set setup [sta::time_sta_ui [sta::worst_slack_scene slow max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene fast min]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  return [list $setup $hold $slews $caps]
}

# Signal slew is repaired to REPAIR_SLEW (ps), under the kit's 320 ps limit,
# because sizing takes only the pins over the limit that sta sees, and
# sign-off's extraction differs: the top of release 1.0.1 was left at
# 317.6 ps. Clock pins stay far below it.
proc tighten_slew_limit { } {
  set_max_transition $::env(REPAIR_SLEW) [current_design]
}

# Pins over their slew or capacitance limit at either corner, as sta reports
# them
proc electrical_violators { stage } {
  global build_dir
  set report $build_dir/reports/${stage}_slew.rpt
  report_check_types -max_slew -max_capacitance -violators -no_line_splits > $report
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
           && ![string match {*x1p*} $name] && ![string match {*xp*} $name] && ![string match {DFFHQx4*} $name]
           && $name ni $::banned_cells } {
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

# Sizing on the routed parasitics: the driver of a net over its slew or
# capacitance limit takes the weakest stronger cell of its kind that clears
# the net without worsening setup at SS or hold at FF below zero. The master
# is swapped in the database, so the driven net keeps its extracted
# parasitics. A driver that no size clears gets a buffer halfway to its
# loads, for the route and the next round to judge.
proc size_drivers { stage spef } {
  set block [ord::get_db_block]
  set violators [electrical_violators $stage]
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
      if { ![net_violates $net [electrical_violators $stage]] && [sta::time_sta_ui [sta::worst_slack_scene slow max]] >= $setup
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
  if { $resized + $buffered > 0 } {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    utl::report "slew after sizing: [llength [electrical_violators $stage]] pins over the limit"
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

# the net on a pin, or NULL when it has none or it is a supply
proc signal_net { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    return NULL
  }
  return $net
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

# figures of the round, one line in the log
proc report_round { step } {
  global round
  set figures [routed_figures]
  utl::report [format "round %d, %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $round $step {*}$figures]
  return $figures
}

proc has_misses { figures hold_margin } {
  lassign $figures setup hold slews caps
  return [expr { $setup < 0 || $hold < $hold_margin || $slews > 0 || $caps > 0 }]
}

# A round that leaves a miss names the next one in a file, and make starts
# that in a fresh session, since extraction drops the router's patches from
# the database in memory. A session that started the next one itself held
# its memory meanwhile: 15 GB beside the full reroute's 12 GB on run 9's top,
# and on a trial ECO of run 8's top a first round that kept 15.8 GB through
# the second was killed for want of memory.
proc hand_over { file figures hold_margin } {
  global round
  set last_round 3
  if { [has_misses $figures $hold_margin] && $round < $last_round } {
    set channel [open $file w]
    puts $channel [expr { $round + 1 }]
    close $channel
  }
}

# The detailed router keeps the wires of untouched nets in its first passes.
# A new pin that it cannot reach stops it with DRT-1231; the nets of that
# cell and of the cells beside it then lose their wires too, and it starts
# again in the same session, at most three times (route_freeing_pins). The
# error carries only its number, and the log file is written late, so the
# router's messages are read from a copy taken while it runs.
proc blocked_pins { text } {
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] } {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc free_pins { pins seen } {
  set block [ord::get_db_block]
  set freed 0
  foreach pin $pins {
    if { $pin in $seen } {
      continue
    }
    set inst [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
    if { $inst eq "NULL" } {
      utl::warn FLW 44 "no instance for pin $pin"
      continue
    }
    # cells within a micron sideways and one row up or down
    set box [$inst getBBox]
    set x_min [expr { [$box xMin] - 1000 }]
    set x_max [expr { [$box xMax] + 1000 }]
    set y_min [expr { [$box yMin] - 270 }]
    set y_max [expr { [$box yMax] + 270 }]
    foreach neighbour [$block getInsts] {
      set other [$neighbour getBBox]
      if { [$other xMax] < $x_min || [$other xMin] > $x_max || [$other yMax] < $y_min || [$other yMin] > $y_max } {
        continue
      }
      foreach iterm [$neighbour getITerms] {
        set net [signal_net $iterm]
        if { $net ne "NULL" && [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
          incr freed
        }
      }
    }
  }
  return $freed
}

# Detailed route with the retries above. Returns "" once the router has run
# to its end, or the router's message when it stopped a third time or
# without a blocked pin to free.
proc route_freeing_pins { drc_report } {
  set seen {}
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $drc_report -verbose 1 } message]
    set pins [blocked_pins [utl::teeStringEnd]]
    if { !$failed } {
      return ""
    }
    if { $attempt >= 3 || [llength $pins] == 0 } {
      return $message
    }
    utl::report "DRT-1231 on [join $pins], wires removed [free_pins $pins $seen]"
    lappend seen {*}$pins
  }
}
