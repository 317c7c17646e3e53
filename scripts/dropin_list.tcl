# openroad -exit -no_init scripts/dropin_list.tcl, with LEVEL, DATABASE (.odb, or .def with the
# kit's LEFs, the SRAMs' and EXTRA_LEFS) and OUT

set level $::env(LEVEL)
set database $::env(DATABASE)
set out_file $::env(OUT)

if { ![file readable $database] } {
  puts "FAIL drop-in list $level: no database $database"
  exit 1
}
if { [file extension $database] eq ".def" } {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
  if { [info exists ::env(EXTRA_LEFS)] } {
    foreach lef $::env(EXTRA_LEFS) {
      read_lef $lef
    }
  }
  read_def $database
} else {
  read_db $database
}

set block [ord::get_db_block]
if { $block eq "NULL" } {
  puts "FAIL drop-in list $level: no design in $database"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set digits [expr { int(ceil(log10($dbu))) }]

proc microns { values } {
  global dbu digits
  return [lmap value $values { format %.${digits}f [expr { $value / double($dbu) }] }]
}

proc box_corners { box } {
  return [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

set lines {}

# outline
lappend lines [join [concat $level die [box_corners [$block getDieArea]]]]
lappend lines [join [concat $level core [box_corners [$block getCoreArea]]]]

# every pin shape, supply pins too
set pins 0
foreach bterm [$block getBTerms] {
  incr pins
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend lines [join [concat $level pin [$bterm getName] [$bterm getIoType] \
        [[$box getTechLayer] getName] [box_corners $box]]]
      incr shapes
    }
  }
  if { $shapes == 0 } {
    lappend lines [join [list $level pin [$bterm getName] [$bterm getIoType] unplaced]]
  }
}

# macros, hardened partitions included
set macros 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  incr macros
  lappend lines [join [concat $level macro [$inst getName] [[$inst getMaster] getName] \
    [microns [$inst getLocation]] [$inst getOrient]]]
}

if { $pins == 0 } {
  puts "FAIL drop-in list $level: no pin in $database"
  exit 1
}

set handle [open $out_file w]
puts $handle [join [lsort $lines] "\n"]
close $handle
puts "drop-in list $level: [llength $lines] lines, $pins pins, $macros macros from $database"
