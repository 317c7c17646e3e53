source $::env(FLOW_DIR)/load.tcl
load_stage 2_3_tapcell.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps; the straps are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2

# The rails east of an SRAM are fed from the first strap past it alone, and
# the worst VDD drop of run 5 (0.587% against 0.5%) was there, at the SRAM's
# clock buffers 1.8 um from that strap. One more strap pair just past each
# lane slot's SRAM halo feeds those rails at their western end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend edges [[$inst getBBox] xMax]
  }
}
set edges [lsort -integer -unique $edges]
if { [llength $edges] != 2 } {
  utl::error FLW 3 "SRAM east edges at [llength $edges] places, not one for each lane slot"
}
set core_llx [expr { [[$block getCoreArea] xMin] / double($dbu) }]
set east_offset [expr { [lindex $edges 0] / double($dbu) + 1.36 - $core_llx }]
set east_pitch [expr { ([lindex $edges 1] - [lindex $edges 0]) / double($dbu) }]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $east_pitch \
  -offset $east_offset -number_of_straps 2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply pins are M4 bars across the macro
define_pdn_grid -name sram -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -orient {R0 MY MX R180} -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_floorplan.odb
