# Release 1.1 ECO on the routed 1.0 layout: Update-DR of USER_BIST starts BIST from bit 23

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir backend_setup.tcl]
foreach name {ECO_START_DEF} {
    if {![info exists ::env($name)]} {
        error "eco_start: $name is not set"
    }
}
load_design $::env(ECO_START_DEF)
load_test_modes
reload_constraints
routing_layers
set block [ord::get_db_block]

# Cells and places before the edit
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

set places_before [cell_places]

# True value of a data_shift bit: the flop has only QN, and one inverter on it gives the bit
proc true_bit_net {bit} {
    set block [ord::get_db_block]
    set flop [$block findInst "u_tap.data_shift\[$bit\]\$_DFFE_PP0P_"]
    if {$flop eq "NULL"} {
        error "eco_start: no flop for data_shift\[$bit\]"
    }
    set inverters {}
    foreach term [[[$flop findITerm QN] getNet] getITerms] {
        set master [[$term getInst] getMaster]
        if {[$term isInputSignal] && [string match INV* [$master getName]]} {
            lappend inverters [$term getInst]
        }
    }
    if {[llength $inverters] != 1} {
        error "eco_start: data_shift\[$bit\] has [llength $inverters] inverters on QN, not one"
    }
    [[lindex $inverters 0] findITerm Y] getNet
}

set old_net [true_bit_net 0]
set new_net [true_bit_net 23]

# The start pin: the one load of bit 0 whose only endpoint is the request flop
set request_d "u_tap_bridge.request\$_DFFE_PP0P_/D"
set start_pins {}
foreach term [$old_net getITerms] {
    if {![$term isInputSignal]} {
        continue
    }
    set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    set ends [lsort -unique [lmap end [get_fanout -from $pin -endpoints_only] {get_full_name $end}]]
    puts "eco_start: [get_full_name $pin] reaches $ends"
    if {$ends eq [list $request_d]} {
        lappend start_pins $term
    }
}
if {[llength $start_pins] != 1} {
    error "eco_start: [llength $start_pins] loads of data_shift\[0\] reach only $request_d, not one"
}
set start_pin [lindex $start_pins 0]
set start_name "[[$start_pin getInst] getName]/[[$start_pin getMTerm] getName]"

# Reconnect and reroute the two nets
global_route -start_incremental
$start_pin disconnect
$start_pin connect $new_net
foreach net [list $old_net $new_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_start_drc.rpt -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)
set router_violations [detailed_route_num_drvs]

# What moved and what was rerouted
set moved {}
dict for {name place} [cell_places] {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
        lappend moved $name
    }
}
foreach name [dict keys $places_before] {
    if {[$block findInst $name] eq "NULL"} {
        lappend moved $name
    }
}

# Checks
set faults {}
if {$router_violations > 0} {
    lappend faults "$router_violations router violations, listed in eco_start_drc.rpt"
}
if {[llength $moved]} {
    lappend faults "cells added, removed or moved: [join $moved {, }]"
}
if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_start_antennas.rpt
if {[ant::antenna_violation_count] > 0} {
    lappend faults "[ant::antenna_violation_count] nets break antenna rules"
}
drt::check_drc -output_file $::env(REPORTS_DIR)/eco_start_check_drc.rpt
set channel [open $::env(REPORTS_DIR)/eco_start_check_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$markers > 0} {
    lappend faults "$markers design rule markers, listed in eco_start_check_drc.rpt"
}

# Layout and hand-off files under the flow's final names, before the extraction
save_stage 6_final
set fillers {}
foreach vt $::env(ASAP7_USE_VT) {
    set tag [string range $vt 0 end-2]
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$tag
    }
}
write_verilog -remove_cells [concat $fillers $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/6_final.v
write_abstract_lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
foreach mode [concat func $::env(TEST_MODES)] {
    write_sdc -mode $mode $::env(RESULTS_DIR)/6_final_$mode.sdc
}
set channel [open $::env(RESULTS_DIR)/6_final_func.sdc]
set lines [split [read $channel] \n]
close $channel
set channel [open $::env(RESULTS_DIR)/6_final_views.sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $channel

# Timing on extracted wires, and the new path at both corners
extracted_timing 6_final
set lines [list "reconnected $start_name from [$old_net getName] to [$new_net getName]" \
    "rerouted [$old_net getName] and [$new_net getName]" \
    "router violations $router_violations"]
lappend lines {*}[lmap fault $faults {string cat "FAIL " $fault}]
stage_summary eco_start "USER_BIST start from bit 23, metal only" $lines
report_checks -from [get_pins "u_tap.data_shift\[23\]\$_DFFE_PP0P_/CLK"] -to [get_pins $request_d] \
    -path_delay min_max -format full_clock_expanded > $::env(REPORTS_DIR)/eco_start_path.rpt
if {[llength $faults]} {
    file copy -force $::env(RESULTS_DIR)/6_final.def $::env(RESULTS_DIR)/6_final_failed.def
    error "eco_start: [join $faults {; }]"
}
