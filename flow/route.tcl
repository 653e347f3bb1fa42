# Routing of kvc_slice: global routes, timing repair on them, antennas, then detailed routes

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir backend_setup.tcl]
load_design $::env(RESULTS_DIR)/5_1_cts.def
load_test_modes
reload_constraints
keep_port_buffers

# The spares' dont_touch, which the DEF does not keep
source [file join $flow_dir eco_spares.tcl]
set_wire_rc -clock -layer M5

# Layers
routing_layers

# Global routes, which stop the stage if they overflow
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/5_2_congestion.rpt
estimate_parasitics -global_routing
stage_summary 5_2_groute_found "global routes, before repair"

# Repair on the global routes
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
global_route -end_incremental
global_connect
check_placement

# Antennas
#
# The kit's LEF states no antenna rules, so the check finds nothing here. The step stays for a
# kit that has them.
check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.rpt
set antenna_nets [ant::antenna_violation_count]
if {$antenna_nets > 0} {
    global_route -start_incremental
    repair_antennas -ratio_margin 10
    detailed_placement
    global_route -end_incremental
    global_connect
    check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas_repaired.rpt
    set antenna_nets [ant::antenna_violation_count]
}

estimate_parasitics -global_routing
stage_summary 5_2_groute "global routes and repair" [list "antenna violations $antenna_nets"]
save_stage 5_2_groute

# Detailed routing starts only from a layout that is near its timing, since a detailed route
# takes far longer than the steps before it.
setting ROUTE_SLACK_FLOOR -20
foreach scene [get_scenes] {
    set scene [get_name $scene]
    foreach side {max min} {
        if {[worst_slack -$side -scene $scene] < $::env(ROUTE_SLACK_FLOOR)} {
            error "route: $side slack of $scene is under $::env(ROUTE_SLACK_FLOOR) ps on the global routes"
        }
    }
}

# Detailed routes, which end after DETAILED_ROUTE_ARGS' iterations if they do not converge
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_route_drc.rpt -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)
set violations [detailed_route_num_drvs]
save_stage 5_3_route

# Timing on extracted wires, which drops the router's patches, so after the DEF is written
extracted_timing 5_3_route
stage_summary 5_3_route "detailed routes" [list "router violations $violations"]
if {$violations > 0} {
    file copy -force $::env(RESULTS_DIR)/5_3_route.def $::env(RESULTS_DIR)/5_3_route_failed.def
    error "route: the router left $violations violations, listed in 5_3_route_drc.rpt"
}
