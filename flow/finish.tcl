# Fill, final checks and the hand-off files of kvc_slice: DEF, netlist, constraints, SPEF and LEF

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir backend_setup.tcl]
load_design $::env(RESULTS_DIR)/5_4_eco.def
load_test_modes
reload_constraints

# Fill
#
# Every gap in the rows gets a filler or a decap, since the deck wants full rows. Each
# threshold voltage has its own, as the placer matches a gap's neighbours.
set fillers {}
foreach vt $::env(ASAP7_USE_VT) {
    set tag [string range $vt 0 end-2]
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$tag
    }
}
setting FILL_CELLS $fillers
filler_placement $::env(FILL_CELLS)
global_connect

# Checks
set faults {}
if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/6_final_$net.rpt} message]} {
        lappend faults "$net: $message"
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/6_final_antennas.rpt
if {[ant::antenna_violation_count] > 0} {
    lappend faults "[ant::antenna_violation_count] nets break antenna rules"
}
drt::check_drc -output_file $::env(REPORTS_DIR)/6_final_drc.rpt
set channel [open $::env(REPORTS_DIR)/6_final_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$markers > 0} {
    lappend faults "$markers design rule markers, listed in 6_final_drc.rpt"
}
set setup_log $::env(REPORTS_DIR)/6_final_check_setup.rpt
sta::redirect_file_begin $setup_log
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end
set channel [open $setup_log]
if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} [read $channel] -> count]} {
    lappend faults "$count unconstrained endpoints, listed in 6_final_check_setup.rpt"
}
close $channel

# Layout and netlist, before the extraction drops the router's patches
save_stage 6_final
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/6_final.v
write_abstract_lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# Constraints, flattened for each mode. The timing views are written from a copy without the
# ports' driving cells, which would otherwise count the slow library's buffer into every arc.
foreach mode [concat func $::env(TEST_MODES)] {
    write_sdc -mode $mode $::env(RESULTS_DIR)/6_final_$mode.sdc
}
set channel [open $::env(RESULTS_DIR)/6_final_func.sdc]
set lines [split [read $channel] \n]
close $channel
set channel [open $::env(RESULTS_DIR)/6_final_views.sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $channel

# Timing on extracted wires
extracted_timing 6_final
set lines [lmap fault $faults {string cat "FAIL " $fault}]
stage_summary 6_final "filled and checked" [expr {[llength $lines] ? $lines : [list "checks pass"]}]
if {[llength $faults]} {
    file copy -force $::env(RESULTS_DIR)/6_final.def $::env(RESULTS_DIR)/6_final_failed.def
    error "finish: [join $faults {; }]"
}
