source $::env(FLOW_DIR)/load.tcl
read_kit
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# The views are written from the built tree, with the port delays against its
# mean arrival. write_timing_model would count the input ports' driving cell
# into every arc, and the output ports' load into each clock-to-output table
# (whose index is the load the user adds; the SDC's 4 fF made the partition's
# arcs 9.3 ps late for hold at the top, run 8), so set_driving_cell and
# set_load are left out of the SDC.
set ::clock_tree_built 1
# the flow's own hold margin for the partitions' views stays out of the top's
set ::writing_views 1
foreach command {set_driving_cell set_load} {
  rename $command sdc_$command
  proc $command { args } { }
}
read_constraints
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename sdc_$command $command
}
set_clock_latency -source 0 [all_clocks]

set view [dict get {SS slow TT typical FF fast} $::env(LIB_CORNER)]

# write_timing_model chooses each clock's extreme sink counting the clock
# tree inside a partition's view, but writes only the arrival at that
# partition's clock pin: run 8's top view gave clk_core a min clock tree path
# above its max at every corner (416.1 against 283.0 ps at SS, rise). The
# clock pins' four values are written again from report_clock_latency with
# the internal latency, underated as the writer has them; the log names old
# and new.
proc lib_value_span { text start type edge } {
  set block [string first "timing_type : $type;" $text $start]
  set table [string first "cell_$edge\(scalar\)" $text $block]
  set open [string first "values(\"" $text $table]
  set close [string first "\"" $text [expr { $open + 8 }]]
  if { $block < 0 || $table < 0 || $open < 0 || $close < 0 } {
    error "no $type cell_$edge value after offset $start"
  }
  return [list [expr { $open + 8 }] [expr { $close - 1 }]]
}

proc rewrite_clock_tree_paths { lib } {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  unset_timing_derate
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    sta::redirect_string_begin
    report_clock_latency -clock $clock -include_internal_latency -digits 5
    set report [sta::redirect_string_end]
    set latency {}
    set edge ""
    foreach line [split $report "\n"] {
      if { [regexp {^(rise|fall) -> (rise|fall)} $line -> from to] } {
        set edge [expr { $from eq $to ? $to : "" }]
      } elseif { $edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> min max] } {
        dict set latency $edge [dict create min $min max $max]
      }
    }
    if { [dict size $latency] != 2 } {
      error "report_clock_latency of [get_name $clock]: no rise and fall latency in\n$report"
    }
    set start [string first "pin(\"$port\")" $text]
    if { $start < 0 } {
      error "no pin $port in $lib"
    }
    foreach side {min max} {
      foreach edge {rise fall} {
        lassign [lib_value_span $text $start ${side}_clock_tree_path $edge] first last
        set value [dict get $latency $edge $side]
        utl::report "$port ${side}_clock_tree_path $edge: [string range $text $first $last] -> $value"
        set text [string replace $text $first $last $value]
      }
    }
  }
  set channel [open $lib.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $lib.tmp $lib
}

write_timing_model -library_name ${design}_$view -cell_name $design $build_dir/${design}_$view.lib
if { $view eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
rewrite_clock_tree_paths $build_dir/${design}_$view.lib
