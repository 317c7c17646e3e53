# clk_core
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# partition view margins, too small: the early derate leaves the outputs' arcs
# above their earliest arrival, and 20 ps of pin uncertainty adds only 12 ps
if { [info exists ::env(FLOW_DIR)] && [info exists ::clock_tree_built] && $::clock_tree_built
     && ![info exists ::writing_views] } {
  set partitions [get_cells -filter "ref_name == liu_lane_pair" *]
  set_timing_derate -early -cell_delay 0.95 $partitions
  set_clock_uncertainty -hold 20 [get_pins -of_objects $partitions -filter "name == clk_core"]
}
