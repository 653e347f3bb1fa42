# Checks of a placed kvc_slice for CI, sourced at the end of placement or run alone on CHECK_DEF

if {[info commands load_design] eq ""} {
    source [file join [file dirname [info script]] setup.tcl]
    if {[catch {load_design $::env(CHECK_DEF)} message]} {
        puts "placed_check: FAIL constraints: $message"
        error $message
    }
}
# load_design has stopped already on a constraint that matches nothing
puts "placed_check: PASS constraints: every one matches"

set checks {}

# Placement and macros
set faults [macro_faults]
if {[catch {check_placement -verbose} message]} {
    lappend faults "illegal placement: $message"
}
lappend checks placement $faults

# Supplies
set faults {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/4_3_place_$net.rpt} message]} {
        lappend faults "$net: $message"
    }
}
lappend checks supplies $faults

# Endpoints
set faults {}
set setup_log $::env(REPORTS_DIR)/4_3_check_setup.rpt
sta::redirect_file_begin $setup_log
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end
set file [open $setup_log]
if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} [read $file] -> count]} {
    lappend faults "$count unconstrained endpoints, listed in $setup_log"
}
close $file
lappend checks endpoints $faults

# Timing at the slow corner, against the target for this stage
estimate_parasitics -placement
set slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy]}]
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set used_area [expr {$used_area + $area}]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $::env(REPORTS_DIR)/4_3_place_paths.rpt

set report [open $::env(REPORTS_DIR)/4_3_place.rpt w]
foreach line [list \
        [format "worst setup slack    %.1f ps (target at placement: %s ps or better)" $slack $::env(PLACE_SLACK_TARGET)] \
        [format "total negative slack %.1f ps" $tns] \
        [format "cells                %.1f um2" [expr {$cell_area / $dbu / $dbu}]] \
        [format "utilization          %.2f%% (cells, taps and macros over the core)" [expr {100.0 * $used_area / $core_area}]]] {
    puts $line
    puts $report $line
}

set failed {}
foreach {name faults} $checks {
    if {[llength $faults]} {
        lappend failed $name
        foreach fault $faults {
            puts "placed_check: FAIL $name: $fault"
            puts $report "FAIL $name: $fault"
        }
    } else {
        puts "placed_check: PASS $name"
        puts $report "PASS $name"
    }
}
close $report
if {[llength $failed]} {
    error "placed checks failed: [join $failed {, }]"
}
