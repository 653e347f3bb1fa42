# Last repairs on the routed kvc_slice: timing and limits on extracted wires, then an incremental route

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir backend_setup.tcl]
load_design $::env(RESULTS_DIR)/5_3_route.def
load_test_modes
reload_constraints
if {[keep_port_buffers] > 0} {
    error "eco: ports lost their buffers before the route"
}

# The spares' dont_touch, which the DEF does not keep
source [file join $flow_dir eco_spares.tcl]
routing_layers

source [file join $flow_dir eco_common.tcl]

setting ECO_ROUNDS 2
extracted_timing 5_4_eco_found
stage_summary 5_4_eco_found "routed and extracted, before the ECO"

# Rounds of repair, each ending in an incremental route of the nets it touched
set rounds 0
while {[violations_left] && $rounds < $::env(ECO_ROUNDS)} {
    incr rounds
    set before [net_signatures]
    global_route -start_incremental
    repair_limits
    repair_timing -setup -setup_margin $::env(ECO_SETUP_TARGET)
    repair_hold [expr {$::env(ECO_HOLD_TARGET) + 1}]
    detailed_placement
    global_connect

    # Stale wires would keep old pin positions and branches, so the router gets these nets afresh
    set block [ord::get_db_block]
    set touched 0
    dict for {name terms} [net_signatures] {
        if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr touched
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)
    puts "eco: round $rounds rerouted $touched nets, [detailed_route_num_drvs] router violations left"
    extracted_timing 5_4_eco
}

set recovered [recover_vt SL L]
set recovered_lvt [recover_vt L R]

set violations [expr {$rounds ? [detailed_route_num_drvs] : "as routed"}]
save_stage 5_4_eco
stage_summary 5_4_eco "ECO on extracted wires" [list "rounds $rounds, router violations $violations, cells from SLVT to LVT $recovered, from LVT to RVT $recovered_lvt"]
