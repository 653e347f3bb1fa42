# Placement of kvc_slice after the scan chains are stitched

source [file join [file dirname [info script]] setup.tcl]
load_design $::env(RESULTS_DIR)/4_2_scan_stitch.def

estimate_parasitics -placement
buffer_ports -buffer_cell $::env(PORT_BUFFER_CELL)
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect

write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/4_3_place.v
if {[catch {source [file join $flow_dir placed_checks.tcl]} message]} {
    save_stage 4_3_place_failed
    error $message
}
save_stage 4_3_place
