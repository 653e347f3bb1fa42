# Each mode's constraints of one speed grade on the final kvc_slice, for the hand-off set
#
# SDC_FILE names the grade's functional constraints (constraints/func.sdc or func_1150.sdc), and
# the test modes follow its grade. The files are written as the finish stage writes the flow's
# own, with the tree's propagated clocks, under the grade's name (SDC_GRADE).

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir backend_setup.tcl]
if {![info exists ::env(SDC_GRADE)]} {
    error "handoff_sdc: SDC_GRADE is not set"
}
load_design $::env(RESULTS_DIR)/6_final.def
load_test_modes
reload_constraints

foreach mode [concat func $::env(TEST_MODES)] {
    write_sdc -mode $mode $::env(RESULTS_DIR)/6_final_${mode}_$::env(SDC_GRADE).sdc
}
puts "handoff_sdc: wrote [llength [concat func $::env(TEST_MODES)]] modes of grade $::env(SDC_GRADE) from $::env(SDC_FILE)"
