# openroad scripts/partition_pin_slew.tcl, with the top's flow settings (the partition's view of
# the corner in MACRO_LIBS), TOP_BUILD (its routed 6_final.odb and 6_final.spef), LIB_CORNER (SS or
# FF) and OUT, which gets the largest clock slew at the partitions' clk_core pins in ps

set corner $::env(LIB_CORNER)
set top_build $::env(TOP_BUILD)
set label "partition pin slew $corner"

foreach file [concat [list $top_build/6_final.odb $top_build/6_final.spef $::env(SDC_FILE)] $::env(MACRO_LIBS)] {
  if { ![file readable $file] } {
    puts "FAIL $label: no file $file"
    exit 1
  }
}

set failed [catch {
  source $::env(FLOW_DIR)/load.tcl
  read_libraries $corner
  read_db $top_build/6_final.odb
  read_spef $top_build/6_final.spef
  set ::clock_tree_built 1
  read_constraints
} message]
if { $failed } {
  puts "FAIL $label: reading stopped: $message"
  exit 1
}

set slews {}
foreach pin [get_pins -quiet -hierarchical */clk_core] {
  set cell [get_cells -of_objects $pin]
  if { [get_property $cell ref_name] ne "liu_lane_pair" } {
    continue
  }
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if { ![string is double -strict $slew] || $slew <= 0 || $slew > 1000 } {
      puts "FAIL $label: no clock slew at [get_full_name $pin] ($edge: '$slew')"
      exit 1
    }
    lappend slews [list $slew [get_full_name $pin] $edge]
  }
}
if { [llength $slews] != 12 } {
  puts "FAIL $label: [expr { [llength $slews] / 2 }] partition clock pins, expected 6"
  exit 1
}

set slews [lsort -real -decreasing -index 0 $slews]
foreach row $slews {
  lassign $row slew name edge
  puts [format "  %s %s %.1f ps" $name $edge $slew]
}
lassign [lindex $slews 0] worst name edge
set handle [open $::env(OUT) w]
puts $handle [format %.1f $worst]
close $handle
puts [format "%s: %.1f ps at %s (%s), least %.1f ps" $label $worst $name $edge [lindex $slews end 0]]
