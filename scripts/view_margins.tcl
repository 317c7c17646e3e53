# openroad scripts/view_margins.tcl, with the partition's flow settings and PAIR_BUILD, TOP_SDC,
# LIB_CORNER (SS or FF), CLOCK_SLEW_<corner> (ps, the top's at the partition pins) and OUT_DIR set

set corner $::env(LIB_CORNER)
set pair_build $::env(PAIR_BUILD)
set top_sdc $::env(TOP_SDC)
set out_dir $::env(OUT_DIR)
set design liu_lane_pair
set label "view margins $design $corner"
set misses {}

proc miss { message } {
  global misses
  lappend misses $message
  if { [llength $misses] <= 10 } {
    puts "  miss: $message"
  }
}

proc finish { summary } {
  global misses label
  if { [llength $misses] > 0 } {
    set count "[llength $misses] [expr { [llength $misses] == 1 ? "miss" : "misses" }]"
    if { $summary eq "" } {
      set summary [lindex $misses 0]
    }
    puts "FAIL $label: $summary; $count"
    exit 1
  }
  puts "PASS $label: $summary"
  exit 0
}

proc ps { value } {
  return [format %.1f $value]
}

# files
if { $corner ni {SS FF} } {
  miss "corner $corner is neither SS nor FF"
  finish ""
}
set view $pair_build/${design}_[dict get {SS slow FF fast} $corner].lib
foreach file [list $pair_build/6_final.odb $pair_build/6_final.spef $view $top_sdc $::env(SDC_FILE)] {
  if { ![file readable $file] } {
    miss "no file $file"
  }
}
if { ![info exists ::env(CLOCK_SLEW_$corner)] || ![string is double -strict $::env(CLOCK_SLEW_$corner)]
     || $::env(CLOCK_SLEW_$corner) <= 0 } {
  miss "no clock slew at the partition pin for $corner (CLOCK_SLEW_$corner)"
}
if { [llength $misses] > 0 } {
  finish ""
}
file mkdir $out_dir

# margins of the top's layout flow
set handle [open $top_sdc]
set text [read $handle]
close $handle
set patterns {
  partitions {set partitions (\[get_cells -filter "ref_name == liu_lane_pair" \*\])}
  derate {set_timing_derate -early -cell_delay ([0-9.]+) \$partitions}
  pin_uncertainty {set_clock_uncertainty -hold ([0-9.]+) \[get_pins -of_objects \$partitions -filter "name == clk_core"\]}
  clock_uncertainty {set_clock_uncertainty -hold ([0-9.]+) \[get_clocks clk_core\]}
}
foreach {name pattern} $patterns {
  set found [regexp -all -inline -line "^\\s*$pattern\\s*$" $text]
  if { [llength $found] != 2 } {
    miss "[expr { [llength $found] / 2 }] lines of $top_sdc match '$pattern', expected exactly 1"
  } else {
    set margin($name) [lindex $found 1]
  }
}
if { [llength $misses] > 0 } {
  finish ""
}
set allowance [expr { $margin(pin_uncertainty) - $margin(clock_uncertainty) }]
puts "$label: $pair_build, $view"
puts "margins of $top_sdc: early derate $margin(derate) on the partitions, hold uncertainty\
  $margin(pin_uncertainty) ps at their clk_core pins against $margin(clock_uncertainty) ps on the clock"

# View arcs. write_timing_model gives clock-to-output tables over the load only and
# scalar hold checks, and any other shape is a miss rather than a guess.
set arcs {}
set holds {}
set groups {}
set unread 0
set handle [open $view]
while { [gets $handle line] >= 0 } {
  if { [regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> type name] } {
    lappend groups [list $type $name]
    if { $type eq "timing" } {
      set timing [dict create]
    }
  } elseif { [regexp {^\s*\}\s*$} $line] } {
    lassign [lindex $groups end] type name
    set groups [lrange $groups 0 end-1]
    if { $type eq "timing" && [dict exists $timing related_pin] && [dict get $timing related_pin] eq "clk_core" } {
      lassign [lindex $groups end] owner pin
      set timing_type [dict get $timing timing_type]
      if { $timing_type eq "rising_edge" } {
        foreach edge {rise fall} {
          if { [dict exists $timing cell_$edge values] && [dict exists $timing cell_$edge index_1] } {
            dict set arcs $pin $edge [list [dict get $timing cell_$edge index_1] [dict get $timing cell_$edge values]]
          } else {
            incr unread
          }
        }
      } elseif { $timing_type eq "hold_rising" } {
        foreach edge {rise fall} {
          if { [dict exists $timing ${edge}_constraint values] && ![dict exists $timing ${edge}_constraint index_1]
               && [llength [dict get $timing ${edge}_constraint values]] == 1 } {
            dict set holds $pin $edge [dict get $timing ${edge}_constraint values]
          } else {
            incr unread
          }
        }
      }
    }
  } elseif { [regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$} $line -> key value] } {
    if { [lindex $groups end 0] eq "timing" } {
      dict set timing $key $value
    }
  } elseif { [regexp {^\s*(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;\s*$} $line -> key numbers] } {
    if { [lindex $groups end-1 0] eq "timing" } {
      dict set timing [lindex $groups end 0] $key [string map {, " "} $numbers]
    }
  } elseif { [regexp {^\s*(index_\d|values)\s*\(} $line] } {
    incr unread
  }
}
close $handle
if { $unread > 0 } {
  miss "$unread tables of $view not read"
}
if { [dict size $arcs] == 0 } {
  miss "no clock-to-output arc in $view"
}
if { [dict size $holds] == 0 } {
  miss "no hold check in $view"
}
if { [llength $misses] > 0 } {
  finish ""
}

# The partition's own session takes the SDC's derates and port delays, without the
# driving cell and the 4 fF, since the views were written that way. Its outputs carry
# 1.44 fF and its clock pin the largest slew that the routed top gives the six pins.
set output_load 1.44
set clock_slew $::env(CLOCK_SLEW_$corner)
puts "own timing: $output_load fF on each output, $clock_slew ps clock slew at clk_core"

proc arc_at { index values load } {
  if { [llength $index] != [llength $values] || $load < [lindex $index 0] || $load > [lindex $index end] } {
    return ""
  }
  for { set i 1 } { $i < [llength $index] } { incr i } {
    if { $load <= [lindex $index $i] } {
      break
    }
  }
  set x0 [lindex $index [expr { $i - 1 }]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr { $i - 1 }]]
  set y1 [lindex $values $i]
  return [expr { $y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0) }]
}

set failed [catch {
  source $::env(FLOW_DIR)/load.tcl
  read_kit
  read_db $pair_build/6_final.odb
  read_spef $pair_build/6_final.spef

  # Input delays stay out too: the SDC's have a reference pin, which OpenSTA can't
  # replace, and each input is timed below from the clock edge at the port.
  set ::clock_tree_built 1
  foreach command {set_driving_cell set_load set_input_delay} {
    rename $command sdc_$command
    proc $command { args } { }
  }
  read_constraints
  foreach command {set_driving_cell set_load set_input_delay} {
    rename $command {}
    rename sdc_$command $command
  }
  set_clock_latency -source 0 [all_clocks]
  # hold requirements with the top's clock uncertainty
  set_clock_uncertainty -hold $margin(clock_uncertainty) [get_clocks clk_core]
  set_load $output_load [all_outputs]
  set_input_transition $clock_slew [get_ports clk_core]
} message]
if { $failed } {
  miss "reading stopped: $message"
  finish ""
}

# outputs
set arrival {}
set outputs [get_ports [dict keys $arcs]]
foreach edge {rise fall} {
  foreach path [find_timing_paths -path_delay min -${edge}_to $outputs -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set port [get_full_name [get_property $path endpoint]]
    dict set arrival $port $edge [get_property [lindex [get_property $path points] end] arrival]
  }
}
set rows {}
dict for {port tables} $arcs {
  foreach edge {rise fall} {
    if { ![dict exists $tables $edge] } {
      continue
    }
    set arc [arc_at {*}[dict get $tables $edge] $output_load]
    if { $arc eq "" || $arc <= 0 } {
      miss "$port $edge: no arc at $output_load fF in the view"
    } elseif { ![dict exists $arrival $port $edge] } {
      miss "$port $edge: no path in the partition's own timing"
    } else {
      set early [dict get $arrival $port $edge]
      lappend rows [list [expr { $early / $arc }] $port $edge $early $arc]
    }
  }
}
set rows [lsort -real -index 0 $rows]
set handle [open $out_dir/$corner.outputs.txt w]
puts $handle "port edge earliest_ps arc_ps ratio left_ps"
foreach row $rows {
  lassign $row ratio port edge early arc
  puts $handle [format "%s %s %.2f %.2f %.4f %.2f" $port $edge $early $arc $ratio \
    [expr { $early - $margin(derate) * $arc }]]
}
close $handle
if { [llength $rows] == 0 } {
  miss "no output compared"
  finish ""
}
lassign [lindex $rows 0] worst_ratio worst_output worst_edge early arc
set output_left [expr { $early - $margin(derate) * $arc }]
set median [lindex $rows [expr { [llength $rows] / 2 }] 0]
set excess 0
foreach row $rows {
  set excess [expr { max($excess, [lindex $row 4] - [lindex $row 3]) }]
}
puts [format "outputs: %d arcs of %d ports, least ratio %.3f (median %.3f) at %s %s, %s ps against\
  the view's %s ps, %s ps left at %s; largest excess of an arc %s ps" [llength $rows] \
  [dict size $arcs] $worst_ratio $median $worst_output $worst_edge [ps $early] [ps $arc] \
  [ps $output_left] $margin(derate) [ps $excess]]
if { $worst_ratio < $margin(derate) } {
  miss [format "output %s %s: earliest arrival %.3f of the view's arc, below the derate %s" \
    $worst_output $worst_edge $worst_ratio $margin(derate)]
  set output_verdict [format "outputs %.3f < %s at %s (%s ps short)" $worst_ratio $margin(derate) \
    $worst_output [ps [expr { -$output_left }]]]
} else {
  set output_verdict [format "outputs %.3f >= %s at %s (%s ps left)" $worst_ratio $margin(derate) \
    $worst_output [ps $output_left]]
}

# inputs
set inputs [get_ports [dict keys $holds]]
set_input_delay -clock clk_core 0 $inputs
set rows {}
dict for {port checks} $holds {
  foreach edge {rise fall} {
    set slack [get_property [get_ports $port] slack_min_$edge]
    if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
      miss "$port $edge: no hold check in the partition's own timing"
      continue
    }
    set requirement [expr { -$slack }]
    set check [dict get $checks $edge]
    lappend rows [list [expr { $requirement - $check - $margin(clock_uncertainty) }] $port $edge \
      $requirement $check]
  }
}
set rows [lsort -real -decreasing -index 0 $rows]
set handle [open $out_dir/$corner.inputs.txt w]
puts $handle "port edge requirement_ps check_ps excess_ps left_ps"
foreach row $rows {
  lassign $row excess port edge requirement check
  puts $handle [format "%s %s %.2f %.2f %.2f %.2f" $port $edge $requirement $check $excess \
    [expr { $allowance - $excess }]]
}
close $handle
if { [llength $rows] == 0 } {
  miss "no input compared"
  finish ""
}
lassign [lindex $rows 0] worst_excess worst_input worst_edge requirement check
set input_left [expr { $allowance - $worst_excess }]
set median [lindex $rows [expr { [llength $rows] / 2 }] 0]
set least [lindex $rows end 0]
puts [format "inputs: %d checks of %d ports, largest excess %s ps (median %s, least %s) at %s %s,\
  requirement %s ps against the view's %s ps and %s ps; allowed %s ps, %s ps left" [llength $rows] \
  [dict size $holds] [ps $worst_excess] [ps $median] [ps $least] $worst_input $worst_edge \
  [ps $requirement] [ps $check] $margin(clock_uncertainty) [ps $allowance] [ps $input_left]]
if { $worst_excess > $allowance } {
  miss "input $worst_input $worst_edge: hold requirement [ps $worst_excess] ps beyond the view's\
    check and the clock's uncertainty, above the [ps $allowance] ps that the pin uncertainty adds"
  set input_verdict "inputs [ps $worst_excess] > [ps $allowance] ps at $worst_input\
    ([ps [expr { -$input_left }]] ps short)"
} else {
  set input_verdict "inputs [ps $worst_excess] <= [ps $allowance] ps at $worst_input\
    ([ps $input_left] ps left)"
}

finish "$output_verdict, $input_verdict"
