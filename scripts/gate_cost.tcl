# openroad scripts/gate_cost.tcl, with a level's flow settings and BUILD (its routed
# database: 6_final.odb and 6_final.spef), LIB_CORNER (SS) and OUT (report file) set.
# FLAG_MEMORIES (1 or 0, default 1) measures the partition's framing flag memories, and
# VALID_PATTERN (a regular expression) names the valid-flag registers, by default the
# partition's input valid registers.
#
# Setup timing of clock gates that the partition does not have yet: what an enable would
# lose if the registers of the power table's candidate classes were clock-gated. Read on the
# routed partition with the flow's extraction, one corner, propagated clocks. It measures:
#   - the clock gates in place: clock arrival at the gate and at the registers it clocks,
#     the gate's own clock-to-output delay, its library setup time and its enable's slack;
#   - (partition) the framing flag memories of tx delay and rx align FIFO (written once in 128 or 64
#     words): slack at their D pins today, where the write strobe ends in the enable
#     multiplexer, and their clock arrival;
#   - the valid flags that would gate the registers loaded every cycle: arrival at their Q
#     pins and their slack today.
# An estimate, not a timed gated design; the report says how each figure is put together.
# Exits 1 if a file is missing, a group is empty or a figure cannot be read.

source flow/load.tcl

set build $::env(BUILD)
set out_file $::env(OUT)
set problems {}

proc problem { message } {
  global problems
  lappend problems $message
  puts "  problem: $message"
}

proc give_up { } {
  global problems
  puts "FAIL gate cost: [lindex $problems 0]; [llength $problems] problem(s)"
  exit 1
}

foreach file [list $build/6_final.odb $build/6_final.spef $::env(SDC_FILE)] {
  if { ![file readable $file] } {
    problem "no file $file"
  }
}
if { [llength $problems] > 0 } {
  give_up
}

set ::clock_tree_built 1
read_lefs
read_libraries $::env(LIB_CORNER)
read_db $build/6_final.odb
read_constraints
read_spef $build/6_final.spef
report_wns

set block [ord::get_db_block]

# the setup uncertainty, from the SDC's one line that sets it
set handle [open $::env(SDC_FILE)]
set found [regexp -all -inline -line {^set_clock_uncertainty -setup ([0-9.]+) \[get_clocks clk_core\]$} [read $handle]]
close $handle
if { [llength $found] != 2 } {
  problem "[expr { [llength $found] / 2 }] setup uncertainty lines for clk_core in $::env(SDC_FILE), expected 1"
  give_up
}
set uncertainty [lindex $found 1]

# odb keeps the netlist's escaped brackets; the timer's patterns want them escaped once
proc plain { name } {
  return [string map {\\[ [ \\] ]} $name]
}

proc esc { name } {
  return [string map {[ \\[ ] \\]} [plain $name]]
}

# a pin's figure; a missing or infinite one is a problem
proc pin_figure { pin property } {
  set found [get_pins -quiet [esc $pin]]
  if { [llength $found] != 1 } {
    problem "no pin $pin"
    return ""
  }
  set value [get_property $found $property]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    problem "$property of $pin reads '$value'"
    return ""
  }
  return $value
}

# worst path of a report_checks query: slack, startpoint and flop setup, or none
proc worst_path { label args } {
  set report [exec mktemp]
  report_checks -path_delay max {*}$args -digits 2 > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  file delete $report
  if { [string trim $text] eq "No paths found." } {
    return none
  }
  if { ![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]
       || ![regexp -line {^Startpoint: (\S+)} $text -> start]
       || ![regexp -line {^\s*(-?[0-9.]+)\s+[-0-9.]+\s+library setup time} $text -> setup] } {
    problem "no path $label ([string length $text] characters of report: [string range $text 0 200])"
    return ""
  }
  return [list $slack $start [expr { -$setup }]]
}

# library setup time on the worst path to a pin
proc setup_time { pin } {
  set worst [worst_path "to $pin" -to [get_pins [esc $pin]]]
  if { $worst eq "none" } {
    problem "no path to $pin"
    return ""
  }
  return [lindex $worst 2]
}

proc mean { values } {
  if { [llength $values] == 0 } {
    return ""
  }
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc fmt { value } {
  if { $value eq "" } {
    return "-"
  }
  return [format %.1f $value]
}

# registers below a clock pin's net, through clock buffers and inverters
proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|HB)} $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
      lappend sinks "[plain [$inst getName]]/CLK"
    }
  }
  return $sinks
}

set lines {}
proc line { text } {
  global lines
  lappend lines $text
}

line "gate cost, $::env(DESIGN_NAME), $build, corner $::env(LIB_CORNER), propagated clocks, flow extraction"
line "clock period [get_property [get_clocks clk_core] period] ps"
line ""

# clock gates in place
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
if { [llength $gates] == 0 } {
  problem "no clock gate in the partition"
}
set depths {}
set stages {}
set setups {}
line "clock gates in place (ps): gate clock arrival, registers, their mean clock arrival, depth below the gate, gate CLK to GCLK, enable slack"
foreach inst $gates {
  set name [plain [$inst getName]]
  set at_gate [pin_figure $name/CLK arrival_max_rise]
  set at_gclk [pin_figure $name/GCLK arrival_max_rise]
  set slack [pin_figure $name/ENA slack_max]
  set gclk_net [[$inst findITerm GCLK] getNet]
  set arrivals {}
  foreach sink [clock_sinks $gclk_net] {
    lappend arrivals [pin_figure $sink arrival_max_rise]
  }
  if { [llength $arrivals] == 0 } {
    problem "no register below $name"
    continue
  }
  set setup [setup_time $name/ENA]
  if { $at_gate eq "" || $at_gclk eq "" || $setup eq "" } {
    continue
  }
  set depth [expr { [mean $arrivals] - $at_gate }]
  lappend depths $depth
  lappend stages [expr { $at_gclk - $at_gate }]
  lappend setups $setup
  line [format "  %-55s %6s %5d %6s %6s %6s %6s" $name [fmt $at_gate] [llength $arrivals] \
    [fmt [mean $arrivals]] [fmt $depth] [fmt [expr { $at_gclk - $at_gate }]] [fmt $slack]]
}
if { [llength $depths] > 0 } {
  line [format "  depth below the gates %.1f to %.1f ps (mean %.1f); gate CLK to GCLK %.1f to %.1f ps; gate setup %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] [mean $depths] \
    [tcl::mathfunc::min {*}$stages] [tcl::mathfunc::max {*}$stages] \
    [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::max {*}$setups]]
}
line ""

# candidate registers
set groups {}
if { ![info exists ::env(FLAG_MEMORIES)] || $::env(FLAG_MEMORIES) } {
  set groups {
  "tx delay framing flag memory" {u_tx/u_delay/flag_memory\[} {*u_tx/u_delay/flag_memory*/D}
  "rx align FIFO framing flag memory" {u_rx/u_align_fifo/flag_memory\[} {*u_rx/u_align_fifo/flag_memory*/D}
  }
}
set gate_stage [mean $stages]
set gate_setup [tcl::mathfunc::max {*}$setups]
if { [llength $groups] > 0 } {
  line "framing flag memories (ps): registers, mean D slack, mean clock arrival"
}
foreach {label pattern d_pins} $groups {
  set slacks {}
  set arrivals {}
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if { ![regexp $pattern $name] || [$inst findITerm D] eq "NULL" } {
      continue
    }
    lappend slacks [pin_figure $name/D slack_max]
    lappend arrivals [pin_figure $name/CLK arrival_max_rise]
  }
  set ends [get_pins -hierarchical $d_pins]
  if { [llength $slacks] == 0 || [llength $slacks] != [llength $ends] } {
    problem "[llength $slacks] registers and [llength $ends] D pins of the $label"
    continue
  }
  line [format "  %-40s %5d %6s %6s" $label [llength $slacks] [fmt [mean $slacks]] [fmt [mean $arrivals]]]
  # A gate per word at the leaf: the word's registers are clocked one gate stage after the
  # gate, so the strobe must settle that much earlier, and the gate's setup replaces the
  # flop's. The enable multiplexer's delay, which the gate takes out of the path, is not
  # counted, so the estimate errs low.
  foreach {from text} [list [all_inputs] "from input ports" [all_registers -clock_pins] "from registers"] {
    set worst [worst_path "$text to the $label" -from $from -to $ends]
    if { $worst eq "none" } {
      line "    no path $text"
      continue
    }
    if { $worst eq "" || $gate_stage eq "" } {
      continue
    }
    lassign $worst slack start flop_setup
    set leaf [expr { $slack - $gate_stage - ($gate_setup - $flop_setup) }]
    set high [expr { $slack - [mean $depths] - ($gate_setup - $flop_setup) }]
    line [format "    worst D slack %s: %.1f (from %s, flop setup %.1f); as a gate enable at the leaf about %.1f, as high in the tree as the gates in place about %.1f" \
      $text $slack $start $flop_setup $leaf $high]
  }
}
if { [llength $groups] > 0 } {
  line [format "  (gate enable slack = D slack - gate stage %.1f - (gate setup %.1f - flop setup); as high as the gates in place: depth %.1f in place of the gate stage)" \
    $gate_stage $gate_setup [mean $depths]]
  line ""
}

# valid flags
set valid_pattern {^(rx_valid_q|row_in_valid_q)}
if { [info exists ::env(VALID_PATTERN)] } {
  set valid_pattern $::env(VALID_PATTERN)
}
line "valid flags that would gate the registers loaded every cycle (ps): Q arrival, clock arrival, slack at Q today"
set found 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if { ![regexp $valid_pattern $name] } {
    continue
  }
  set q [expr { [$inst findITerm QN] ne "NULL" ? "QN" : "Q" }]
  set arrival [pin_figure $name/$q arrival_max_rise]
  set clock [pin_figure $name/CLK arrival_max_rise]
  set slack [pin_figure $name/$q slack_max]
  if { $arrival eq "" || $clock eq "" } {
    continue
  }
  incr found
  # a gate at the leaf must see its enable before the leaf's clock edge, less its setup
  set margin [expr { [get_property [get_clocks clk_core] period] + $clock - $gate_stage - $gate_setup - $uncertainty - $arrival }]
  line [format "  %-40s %6s %6s %6s  room at a leaf gate before buffering to it: about %.1f" $name [fmt $arrival] \
    [fmt $clock] [fmt $slack] $margin]
}
if { $found == 0 } {
  problem "no valid flag register"
}
line "  (room = period + the flag register's own clock arrival - gate stage - gate setup - $uncertainty ps setup uncertainty - Q arrival)"

if { [llength $problems] > 0 } {
  give_up
}
set handle [open $out_file w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
puts "gate cost written to $out_file"
exit 0
