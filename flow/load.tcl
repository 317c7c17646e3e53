set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set design $::env(DESIGN_NAME)

# The kit update (make kit-update): Liberty without the banned cells, their
# list, and the raised wire capacitance for estimates and extraction
if { ![info exists ::env(KIT_UPDATE_DIR)] } {
  utl::error FLW 4 "KIT_UPDATE_DIR is not set"
}
set kit_update $::env(KIT_UPDATE_DIR)
set channel [open $kit_update/banned_cells.txt]
set banned_cells [split [string trim [read $channel]] "\n"]
close $channel
if { [llength $banned_cells] == 0 } {
  utl::error FLW 5 "no banned cell in $kit_update/banned_cells.txt"
}

# threshold flavours, the first one gives flops and clock buffers
set vt_tags {L R SL}

proc read_lefs { } {
  global platform_dir vt_tags
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# Liberty of one corner (SS, TT or FF), into the named STA corner if given.
# MACRO_LIBS_<corner> overrides MACRO_LIBS for macros that have that view.
proc read_libraries { corner { sta_corner "" } } {
  global platform_dir vt_tags kit_update
  set option [expr { $sta_corner eq "" ? {} : [list -corner $sta_corner] }]
  set lib_dir $platform_dir/lib/NLDM
  foreach tag $vt_tags {
    set flavour ${tag}VT_$corner
    read_liberty {*}$option $lib_dir/asap7sc7p5t_AO_${flavour}_nldm_211120.lib.gz
    read_liberty {*}$option $lib_dir/asap7sc7p5t_INVBUF_${flavour}_nldm_220122.lib.gz
    read_liberty {*}$option $lib_dir/asap7sc7p5t_OA_${flavour}_nldm_211120.lib.gz
    # the banned cells are all in SIMPLE, so its copy without them is read
    read_liberty {*}$option $kit_update/lib/asap7sc7p5t_SIMPLE_${flavour}_nldm_211120.lib
    read_liberty {*}$option $lib_dir/asap7sc7p5t_SEQ_${flavour}_nldm_220123.lib
  }
  set macro_libs $::env(MACRO_LIBS)
  if { [info exists ::env(MACRO_LIBS_$corner)] } {
    set macro_libs $::env(MACRO_LIBS_$corner)
  }
  foreach lib $macro_libs {
    read_liberty {*}$option $lib
  }
}

proc read_kit { } {
  read_lefs
  read_libraries $::env(LIB_CORNER)
}

# slow and fast corners in one session, so that hold is repaired at FF
proc read_kit_corners { } {
  read_lefs
  define_corners slow fast
  read_libraries SS slow
  read_libraries FF fast
}

# SDC, wire RC and the cells that no stage may use, once the design is read
proc read_constraints { } {
  global kit_update banned_cells
  read_sdc $::env(SDC_FILE)

  source $kit_update/setRC.tcl
  # clock wires are routed on M5 and above, not at the platform's 51 ohm/um estimate
  set_wire_rc -clock -layer M5

  # Scan flops and clock gates come only from their own steps, and DFFHQx4
  # has no scan twin. The Liberty read has no banned cell, and set_dont_use
  # warns on a name it cannot find, so it names those that a Liberty still holds.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  set held [get_lib_cells -quiet $banned_cells]
  if { [llength $held] > 0 } {
    set_dont_use $held
  }
}

proc load_stage { odb } {
  global build_dir
  read_kit
  read_db $build_dir/$odb
  read_constraints
}

# A stage after the tree: both corners, propagated clocks, and port delays
# against the registers' mean arrival.
proc load_built_stage { odb } {
  global build_dir
  set ::clock_tree_built 1
  read_kit_corners
  read_db $build_dir/$odb
  read_constraints
}

proc save_stage { odb } {
  global build_dir
  write_db $build_dir/$odb.tmp
  file rename -force $build_dir/$odb.tmp $build_dir/$odb
}

proc report_stage { name } {
  global build_dir
  set report $build_dir/reports/$name.rpt
  file mkdir [file dirname $report]
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report

  # utilization as sign-off counts it (cells, taps and macros, without fill
  # and decap, over the core) and the threshold mix of the cells without taps
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  array set flavour {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [regexp {^(FILLER|DECAP)} [$master getName]] } {
      continue
    }
    set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    if { ![string match TAPCELL* [$master getName]] && [regexp {_ASAP7_75t_(\w+)$} [$master getName] -> tag] } {
      incr cells
      incr flavour($tag)
    }
  }
  set core [expr { [[$block getCoreArea] area] / double($dbu * $dbu) }]
  set out [open $report a]
  puts $out [format "utilization %.1f%% (%.0f of %.0f um2)" [expr { 100 * $area / $core }] $area $core]
  foreach tag {L R SL} {
    puts $out [format "%sVT cells %d of %d (%.1f%%)" $tag $flavour($tag) $cells \
      [expr { 100.0 * $flavour($tag) / max($cells, 1) }]]
  }
  close $out
  puts "$name: [exec grep -E "^(tns|wns|utilization)|VT cells" $report]"
}

# pins spread evenly over one stretch of an edge, in the order given
proc spread_pins { pins edge from to } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $pins]
  set pitch [expr { ($to - $from) / double($count) }]
  set layer [expr { $edge in {bottom top} ? "M5" : "M4" }]
  set size [expr { $edge in {bottom top} ? {0.024 0.192} : {0.192 0.024} }]
  set index 0
  foreach pin $pins {
    set along [expr { $from + ($index + 0.5) * $pitch }]
    switch $edge {
      bottom { set location [list $along [expr { [$die yMin] / double($dbu) }]] }
      top { set location [list $along [expr { [$die yMax] / double($dbu) }]] }
      left { set location [list [expr { [$die xMin] / double($dbu) }] $along] }
      right { set location [list [expr { [$die xMax] / double($dbu) }] $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

proc bus_pins { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# partition number from its instance name, u_pair3 or g_pair[3].u_pair
proc pair_index { name } {
  if { [regexp {u_pair(\d)$} $name -> index] || [regexp {g_pair\\?\[(\d)\\?\]} $name -> index] } {
    return $index
  }
  utl::error FLW 3 "no pair number in partition name $name"
}

# Cells whose outputs reach nothing, such as a tie cell whose loads went in
# scan stitching or an inverter on an unused register bit. Extraction leaves
# their nets without parasitics, which flat timing reports. Registers,
# latches, clock gates and macros stay, and a removal can leave its driver
# unloaded in turn, so the sweep repeats until it finds none.
proc remove_unloaded_cells { } {
  set block [ord::get_db_block]
  set removed {}
  while { 1 } {
    set found {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$master isBlock] || [$master isSequential] || [$inst isDoNotTouch] } {
        continue
      }
      set outputs {}
      set loaded 0
      foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set net [$iterm getNet]
        lappend outputs $net
        if { $net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1) } {
          set loaded 1
        }
      }
      if { [llength $outputs] > 0 && !$loaded } {
        lappend found [list $inst $outputs]
      }
    }
    if { [llength $found] == 0 } {
      break
    }
    foreach item $found {
      lassign $item inst outputs
      lappend removed [[$inst getMaster] getName]
      odb::dbInst_destroy $inst
      foreach net $outputs {
        if { $net ne "NULL" } {
          odb::dbNet_destroy $net
        }
      }
    }
  }
  set counts {}
  foreach name [lsort -unique $removed] {
    lappend counts "[llength [lsearch -all $removed $name]] $name"
  }
  utl::report "unloaded cells removed: [llength $removed][expr { [llength $counts] > 0 ? " ([join $counts {, }])" : "" }]"
  return [llength $removed]
}
