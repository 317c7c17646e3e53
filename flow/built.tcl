# Setup first, then hold, which respects setup, then setup again for what
# the hold buffers took, without removing buffers, which would undo hold.
# The caller legalises and repairs setup once more in the same way. With
# parasitics none, the delay cells' new nets keep no parasitics until the
# caller estimates them (after global routing).
#
# The HB delay cells are barred with the other small cells and freed for hold
# repair, which takes about twice the buffers without them. A delay cell is
# too long for a port whose window is narrow, and the repair then leaves the
# port alone, so a second pass with plain buffers and no margin takes those.
proc repair_setup_hold { hold_margin setup_margin { parasitics placement } } {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

  set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -verbose
  set_dont_use $delay_cells
  repair_timing -hold -hold_margin 0 -verbose
  pad_holds [expr { $hold_margin + 5 }] 80 $parasitics

  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
}

# Hold repair leaves a few endpoints under its margin: on the partition's
# row_in inputs the worst stayed 0.1 ps under it through 2,160 iterations
# (run 5), and these paths then lost 14 ps to sign-off's -4.3 ps at FF. Each
# register data pin still under the margin whose setup slack is at least
# room gets a delay cell in front of it, a larger one each round while it
# stays under. The pins of a round are chosen on one timing update and then
# changed together. After each round the parasitics are those of mode:
# placement estimates; none, where the caller's extracted or global-route
# parasitics stay and the new nets have none; or reroute, where the cells go
# in on placement estimates and only their nets are routed again globally,
# in one round, with each cell sized for the whole shortfall at FF. On
# global-route parasitics each inserted cell rerouted the congested top
# (GlobalRouter::updateDirtyRoutes at every insert_buffer), and a second
# incremental round stopped with EST-0104. A full global route after each
# round moved the partitions' clock pins 40 to 49 ps later and left setup
# at -393 ps.
proc pad_holds { margin room mode } {
  set sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
  set tag [lindex $::vt_tags 0]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set padded 0
  for { set round 0 } { $round < [llength $sizes] } { incr round } {
    set chosen {}
    foreach pin [all_registers -data_pins] {
      set hold [get_property $pin slack_min]
      if { $hold < $margin && [get_property $pin slack_max] >= $room } {
        lappend chosen [list $pin [expr { $margin - $hold }]]
      }
    }
    if { $mode eq "reroute" } {
      global_route -start_incremental
      estimate_parasitics -placement
    }
    set changed 0
    foreach choice $chosen {
      lassign $choice pin shortfall
      set net [get_nets -of_objects $pin]
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
      set cell [expr { $driver eq "" ? "" : [get_cells -of_objects $driver] }]
      if { $cell ne "" && [string match hold_pad* [get_full_name $cell]] } {
        set index [lsearch $sizes [lindex [split [get_property $cell ref_name] _] 0]]
        if { $index < 0 || $index == [llength $sizes] - 1 } {
          continue
        }
        replace_cell $cell [lindex $sizes [expr { $index + 1 }]]_ASAP7_75t_$tag
      } else {
        # delays with one register load: about 11, 18, 25 and 33 ps at FF, and
        # 2.5 times that at SS, where the setup slack must take it within room
        set size [lindex $sizes 0]
        if { $mode eq "reroute" } {
          set setup [get_property $pin slack_max]
          foreach candidate $sizes delay {11 18 25 33} {
            if { $setup - 2.5 * $delay < $room - 27.5 } {
              break
            }
            set size $candidate
            if { $delay >= $shortfall } {
              break
            }
          }
        }
        # beside a register, or at a partition's pin, which lies far from the
        # partition's origin
        set iterm [sta::sta_to_db_pin $pin]
        lassign [[$iterm getInst] getLocation] x y
        if { [[[$iterm getInst] getMaster] isBlock] } {
          set box [$iterm getBBox]
          set x [$box xCenter]
          set y [$box yCenter]
        }
        insert_buffer -buffer_cell ${size}_ASAP7_75t_$tag -load_pins [list $pin] \
          -buffer_name hold_pad -net_name hold_pad_net \
          -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
        incr padded
      }
      incr changed
    }
    switch $mode {
      placement {
        estimate_parasitics -placement
      }
      reroute {
        detailed_placement
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
      }
    }
    utl::report "hold padding round $round: $changed endpoints, $padded delay cells"
    if { $changed == 0 || $mode eq "reroute" } {
      break
    }
  }
}

# Violations in a detailed router's report, which it writes only when there
# are some
proc route_violations { report } {
  if { ![file exists $report] } {
    return 0
  }
  set channel [open $report]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

# Extracted parasitics, written and read for both corners from one set of
# rules, the kit update's with the raised wire capacitance. The caller
# defines the process corner once.
proc read_extracted { name } {
  global build_dir kit_update
  extract_parasitics -ext_model_file $kit_update/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_spef -corner slow $build_dir/$name.spef
  read_spef -corner fast $build_dir/$name.spef
}

# Antenna violations by the technology LEF's rules. ASAP7's LEF has none, and
# the checker still takes many minutes over a routed partition, so it runs
# only where a layer has a rule.
proc antenna_violations { report } {
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer hasDefaultAntennaRule] } {
      return [check_antennas -report_file $report]
    }
  }
  set out [open $report w]
  puts $out "no antenna rules in the technology LEF"
  close $out
  return 0
}

# report_stage with hold at the fast corner and the clock arrivals, for the
# stages after the tree
proc report_built_stage { name } {
  global build_dir
  report_stage $name
  set report $build_dir/reports/$name.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $report

  set out [open $report a]
  foreach corner {slow fast} {
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
    }
    puts $out [format "%s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner {*}$figures]
  }
  close $out
  report_arrivals $report
  puts "$name: [exec grep -E "^utilization|VT cells|^(slow|fast) setup|^clock " $report]"
}

# Register arrivals of each clock at each corner, the SRAM clock pins, and at
# the top each partition's clock pin plus its own latency from the view
proc report_arrivals { report } {
  set out [open $report a]
  sta::worst_slack_scene slow max
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins {}
    foreach pin [all_registers -clock $name -clock_pins] {
      if { ![regexp {^(liu_lane_pair|fakeregfile)} [get_property [get_cells -of_objects $pin] ref_name]] } {
        lappend pins $pin
      }
    }
    foreach corner {slow fast} {
      set times {}
      foreach pin $pins {
        lappend times [pin_arrival $pin $corner]
      }
      if { [llength $times] == 0 } {
        continue
      }
      set times [lsort -real $times]
      set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
      puts $out [format "clock %s %s registers %d, arrival min %.1f mean %.1f max %.1f" \
        $name $corner [llength $times] [lindex $times 0] $mean [lindex $times end]]
    }
  }
  foreach pin [get_pins -quiet -hierarchical {*/rclk */wclk}] {
    if { [string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]] } {
      puts $out [format "clock %s slow %.1f fast %.1f" [get_full_name $pin] \
        [pin_arrival $pin slow] [pin_arrival $pin fast]]
    }
  }
  foreach pin [get_pins -quiet -hierarchical */clk_core] {
    if { [get_property [get_cells -of_objects $pin] ref_name] ne "liu_lane_pair" } {
      continue
    }
    foreach corner {slow fast} {
      set arrival [pin_arrival $pin $corner]
      set internal [view_latency $corner]
      puts $out [format "clock %s %s pin %.1f internal %.1f registers %.1f" \
        [get_full_name $pin] $corner $arrival $internal [expr { $arrival + $internal }]]
    }
  }
  close $out
}

# latest rising arrival at a pin
proc pin_arrival { pin corner } {
  set vertex [lindex [$pin vertices] 0]
  set worst {}
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![string match "* $corner *" " [$path tag] "] } {
      continue
    }
    set time [$path arrival]
    if { $worst eq "" || $time > $worst } {
      set worst $time
    }
  }
  $paths finish
  return [expr { $worst eq "" ? 0.0 : [sta::time_sta_ui $worst] }]
}

# The partition view's own clock latency (max_clock_tree_path), which
# write_timing_model gives as one scalar.
proc view_latency { corner } {
  set libs [expr { $corner eq "fast" && [info exists ::env(MACRO_LIBS_FF)] ? $::env(MACRO_LIBS_FF) : $::env(MACRO_LIBS) }]
  set channel [open [lindex $libs 0]]
  set text [read $channel]
  close $channel
  set start [string first max_clock_tree_path $text]
  if { $start < 0 || ![regexp {values\("([-0-9.e]+)"\)} [string range $text $start end] -> latency] } {
    return 0.0
  }
  return $latency
}

# a net's pins, as instance/pin names in order
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# Hold on a routed layout's parasitics: delay cells first, then plain buffers
# where a delay cell is too long, then delay cells at the register pins that
# stay under the margin. The caller repairs setup after it.
proc repair_routed_hold { margin } {
  set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -skip_gate_cloning -verbose
  set_dont_use $delay_cells
  repair_timing -hold -hold_margin 0 -verbose
  pad_holds $margin 80 none
}

# Fill of every threshold flavour, because the filler follows its
# neighbours' implant. Decap is left out, because decap cells after routing
# can break spacing to the wires above them.
proc place_fillers { } {
  set fillers {}
  foreach tag $::vt_tags {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect
}

# DEF and netlist without fill and tap cells, written before extraction,
# which drops the router's patches
proc write_final_views { } {
  global build_dir
  write_def $build_dir/6_final.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach cell [$lib getMasters] {
      if { [string match {FILLER*} [$cell getName]] || [string match {TAPCELL*} [$cell getName]] } {
        lappend physical [$cell getName]
      }
    }
  }
  write_verilog -remove_cells $physical $build_dir/6_final.v
}
