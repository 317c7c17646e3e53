source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/built.tcl
source $::env(FLOW_DIR)/eco_swap.tcl

set kit_update $::env(KIT_UPDATE_DIR)
set closed_dir $::env(ECO_START)
file mkdir $build_dir/reports

# closed database, or a later round's, both corners, and the kit update:
# wire capacitance per layer and the banned cells
proc load_closed { { odb "" } } {
  global closed_dir kit_update banned
  if { $odb eq "" } {
    set odb $closed_dir/6_final.odb
  }
  set ::clock_tree_built 1
  read_kit_corners
  read_db $odb
  read_constraints

  source $kit_update/setRC.tcl
  set_wire_rc -clock -layer M5
  set channel [open $kit_update/banned_cells.txt]
  set banned [split [string trim [read $channel]] "\n"]
  close $channel
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  set_dont_use $banned

  define_process_corner -ext_model_index 0 X
}


# Slack at both corners and the slew and capacitance misses at each, into the
# stage's report and the log. The fanout count is left out: OpenSTA's
# CheckFanouts crashed on this database (signal 11).
proc report_kit_figures { name } {
  global build_dir
  set report $build_dir/reports/$name.rpt
  set out [open $report a]
  foreach corner {slow fast} {
    set line [format "%s setup %.1f ps, hold %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
    set checks $build_dir/reports/${name}_electrical_$corner.rpt
    report_check_types -max_slew -max_capacitance -violators -scenes $corner > $checks
    set channel [open $checks]
    set text [read $channel]
    close $channel
    append line ", [regexp -all {\(VIOLATED\)} $text] slew and capacitance misses"
    puts $out "kit update $line"
    utl::report "$name: $line"
  }
  close $out
}

proc report_banned { name } {
  global banned
  set counts [cell_counts $banned]
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  utl::report "$name: banned instances $total [join [lsort -stride 2 -index 0 $counts]]"
  return $total
}
