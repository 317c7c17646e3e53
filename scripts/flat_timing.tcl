# sta -no_init -no_splash -exit scripts/flat_timing.tcl, with MODE (func or shift) and CORNER (SS or
# FF) set; TOP_NETLIST, PAIR_NETLIST, TOP_SPEF, PAIR_SPEF, SDC, SRAM_LIBS, KIT_UPDATE_DIR and OUT_DIR
# may replace the final layout's files

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set mode [setting MODE func]
set corner [setting CORNER SS]
set top_netlist [setting TOP_NETLIST build/liu_top/6_final.v]
set pair_netlist [setting PAIR_NETLIST build/liu_lane_pair/6_final.v]
set top_spef [setting TOP_SPEF build/liu_top/6_final.spef]
set pair_spef [setting PAIR_SPEF build/liu_lane_pair/6_final.spef]
set sdc [setting SDC constraints/liu_top.$mode.sdc]
set sram_libs [setting SRAM_LIBS [lsort [glob -nocomplain build/lib/*.lib]]]
set kit_update [setting KIT_UPDATE_DIR build/kit_update]
set out_dir [setting OUT_DIR build/checks/flat_timing/$mode.$corner]
set label "flat timing $mode $corner"
set planned_pairs 6
set misses {}

proc miss { message } {
  global misses
  lappend misses $message
  puts "  miss: $message"
}

proc finish { } {
  global misses label
  if { [llength $misses] > 0 } {
    puts "FAIL $label: [llength $misses] misses"
    exit 1
  }
  puts "PASS $label"
  exit 0
}

# files
if { $corner ni {SS FF} } {
  puts "FAIL $label: corner $corner is neither SS nor FF"
  exit 1
}
if { ![info exists ::env(FLOW_HOME)] } {
  puts "FAIL $label: FLOW_HOME is not set"
  exit 1
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_libs {}
foreach tag {L R SL} {
  set flavour ${tag}VT_$corner
  lappend kit_libs $lib_dir/asap7sc7p5t_AO_${flavour}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_nldm_211120.lib.gz \
    $kit_update/lib/asap7sc7p5t_SIMPLE_${flavour}_nldm_211120.lib \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_nldm_220123.lib
}
if { [llength $sram_libs] == 0 } {
  miss "no SRAM Liberty"
}
foreach file [concat $kit_libs $sram_libs [list $top_netlist $pair_netlist $top_spef $pair_spef $sdc]] {
  if { ![file readable $file] } {
    miss "no file $file"
  }
}
if { [llength $misses] > 0 } {
  finish
}
file mkdir $out_dir
puts "$label: $top_netlist, $pair_netlist, $sdc"

# Every message while the design and constraints are read is a miss, except the kit's
# own output-pin timing groups, which the reader skips.
suppress_msg 1212
set read_log $out_dir/read.log
log_begin $read_log
set failed [catch {
  foreach lib $kit_libs {
    read_liberty $lib
  }
  foreach lib $sram_libs {
    read_liberty $lib
  }

  read_verilog $pair_netlist
  read_verilog $top_netlist
  link_design liu_top

  set pairs [get_cells -filter "ref_name == liu_lane_pair" *]
  read_spef $top_spef
  foreach pair $pairs {
    read_spef -path [get_full_name $pair] $pair_spef
  }

  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # SRAM views are typical only, so they take the partition's 10% derate
  set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
  set_timing_derate -early -cell_check 1.10 $sram_cells
  set_timing_derate -late -cell_check 1.10 $sram_cells

  # delay calculation runs inside the log too
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
} message]
log_end
if { $failed } {
  miss "reading stopped: $message"
  finish
}

# Tap, fill and decap cells have no Liberty view and no signal pins, so they link as
# empty black boxes.
set handle [open $read_log]
set messages {}
foreach line [regexp -all -inline -line {^(?:Warning|Error).*$} [read $handle]] {
  if { ![regexp {^Warning 198: .* module (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+ not found} $line] } {
    lappend messages $line
  }
}
close $handle
foreach line [lrange $messages 0 9] {
  miss "while reading: $line"
}
if { [llength $messages] > 10 } {
  miss "[expr { [llength $messages] - 10 }] more messages while reading, in $read_log"
}

set pair_names {}
foreach pair $pairs {
  lappend pair_names [get_full_name $pair]
}
set pair_names [lsort $pair_names]
puts "partitions: [join $pair_names {, }]"
if { [llength $pair_names] != $planned_pairs } {
  miss "[llength $pair_names] partitions linked, planned $planned_pairs"
}

# parasitics on every net
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set handle [open $out_dir/annotation.rpt w]
puts $handle $report
close $handle
foreach kind {unannotated {partially unannotated}} {
  if { ![regexp "Found (\\d+) $kind drivers" $report -> count] } {
    miss "no count of $kind drivers in the annotation report"
  } elseif { $count > 0 } {
    miss "$count $kind drivers, listed in $out_dir/annotation.rpt"
  } else {
    puts "parasitics: 0 $kind drivers"
  }
}

# clk_core and clk_cfg share no period, and their crossings are bounded by set_max_delay
suppress_msg 1010

# setup and hold
proc ps { seconds } {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

foreach check {setup hold} side {max min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  puts "$check: worst slack [ps $worst] ps, total negative [ps $total] ps"
  if { $worst < 0 } {
    miss "$check slack [ps $worst] ps"
  }
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1 > $out_dir/$check.rpt
}

# Paths across partition boundaries. The worst slack at the leaf pins just inside each
# input and just outside each output is that of the paths which cross there.
set boundary {}
foreach name $pair_names {
  set pins($name) [get_pins -of_objects [get_cells $name]]
  lappend boundary {*}$pins($name)
}

set clock_ports {clk_core}

proc worst_slack_at { pins property } {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if { [string is double -strict $slack] && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return [expr { $worst eq "" ? "none" : [format %.1f $worst] }]
}

puts "boundary slack (ps):"
puts [format "  %-10s %10s %10s" partition setup hold]
foreach name $pair_names {
  set crossing {}
  foreach pin $pins($name) {
    if { [string range [get_full_name $pin] [string length $name/] end] in $clock_ports } {
      continue
    }
    lappend crossing {*}[get_fanout -from $pin -flat -pin_levels 1]
  }
  puts [format "  %-10s %10s %10s" $name [worst_slack_at $crossing slack_max] \
    [worst_slack_at $crossing slack_min]]
}

foreach check {setup hold} side {max min} {
  set report $out_dir/boundary_$check.rpt
  report_checks -through $boundary -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1 > $report
  puts "worst $check paths across the boundaries, in $report:"
  set handle [open $report]
  set count 0
  while { $count < 8 && [gets $handle line] >= 0 } {
    if { [regexp {^Startpoint: (\S+)} $line -> from] } {
      continue
    }
    if { [regexp {^Endpoint: (\S+)} $line -> to] } {
      continue
    }
    if { [regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack] } {
      puts [format "  %8s  %s to %s" $slack $from $to]
      incr count
    }
  }
  close $handle
}

# Clock arrivals at registers, midway between early and late. The clock, the reset and
# the scan enable reach every register of a partition, so their pins are left out.
set quiet_ports {clk_core rst_n scan_en}
proc clock_arrival { vertex side } {
  set found {}
  set paths [$vertex path_iterator rise $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp { clk_core \^ \(clock (prop|ideal)\)} [$path tag]] } {
      lappend found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $found
}

set latency {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set late [clock_arrival $vertex max]
  set early [clock_arrival $vertex min]
  if { [llength $late] && [llength $early] } {
    dict set latency [get_full_name [$pin instance]] \
      [expr { ([tcl::mathfunc::max {*}$late] + [tcl::mathfunc::min {*}$early]) / 2 }]
  }
}

proc owner { instance } {
  global pair_names
  foreach name $pair_names {
    if { [string first $name/ $instance] == 0 } {
      return $name
    }
  }
  return top
}

proc spread { instances } {
  global latency
  set times {}
  foreach instance [lsort -unique $instances] {
    if { [dict exists $latency $instance] } {
      lappend times [dict get $latency $instance]
    }
  }
  if { [llength $times] == 0 } {
    return [list 0 - - -]
  }
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  return [list [llength $times] [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f $mean] \
    [format %.1f [tcl::mathfunc::max {*}$times]]]
}

proc instances_of { pins } {
  set names {}
  foreach pin $pins {
    lappend names [get_full_name [$pin instance]]
  }
  return $names
}

set groups {}
dict for {instance time} $latency {
  dict lappend groups [owner $instance] $instance
}
puts "clk_core arrival at registers (ps): count, min, mean, max"
puts [format "  %-34s %6s %8s %8s %8s" registers count min mean max]
if { [dict exists $groups top] } {
  puts [format "  %-34s %6s %8s %8s %8s" "top, all" {*}[spread [dict get $groups top]]]
}
foreach name $pair_names {
  set inputs {}
  set outputs {}
  foreach pin $pins($name) {
    if { [string range [get_full_name $pin] [string length $name/] end] in $quiet_ports } {
      continue
    }
    if { [get_property $pin direction] eq "input" } {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  # registers on both sides of the partition's ports
  set ends {}
  if { [llength $inputs] } {
    lappend ends {*}[instances_of [get_fanout -from $inputs -endpoints_only -flat]] \
      {*}[instances_of [get_fanin -to $inputs -startpoints_only -flat]]
  }
  if { [llength $outputs] } {
    lappend ends {*}[instances_of [get_fanin -to $outputs -startpoints_only -flat]] \
      {*}[instances_of [get_fanout -from $outputs -endpoints_only -flat]]
  }
  set inside {}
  set outside {}
  foreach instance $ends {
    if { [owner $instance] eq $name } {
      lappend inside $instance
    } elseif { [owner $instance] eq "top" } {
      lappend outside $instance
    }
  }
  set inner [spread $inside]
  set outer [spread $outside]
  set own [expr { [dict exists $groups $name] ? [dict get $groups $name] : {} }]
  puts [format "  %-34s %6s %8s %8s %8s" "$name, all" {*}[spread $own]]
  puts [format "  %-34s %6s %8s %8s %8s" "$name, port registers" {*}$inner]
  puts [format "  %-34s %6s %8s %8s %8s" "top, facing $name" {*}$outer]
  if { [lindex $inner 0] > 0 && [lindex $outer 0] > 0 } {
    puts [format "  %-34s %33.1f" "$name ports less top, means" [expr { [lindex $inner 2] - [lindex $outer 2] }]]
  }
}

finish
