# One mode's constraints at one speed grade on the final kvc_slice, for the hand-off set
#
# SDC_FILE names the mode's own file (constraints/bist_1150.sdc, say), and the result goes to
# 6_final_MODE_GRADE.sdc (SDC_MODE, SDC_GRADE). Each mode is read in a session of its own, as
# sign-off reads it. With several modes loaded, the port budgets' reference register is chosen
# from every mode's clock arrivals, and in one layout it was a register that BIST mode gates off.

source [file join [file dirname [info script]] setup.tcl]
foreach name {SDC_MODE SDC_GRADE} {
    if {![info exists ::env($name)]} {
        error "handoff_sdc: $name is not set"
    }
}

# The budgets count from the tree, on the extracted wires
set ::clock_tree_built 1
load_design $::env(RESULTS_DIR)/6_final.def
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(SDC_FILE)

# Every reference register of a port budget must be clocked in this mode
set out $::env(RESULTS_DIR)/6_final_$::env(SDC_MODE)_$::env(SDC_GRADE).sdc
write_sdc $out.part
set channel [open $out.part]
set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} [read $channel]]]
close $channel
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    if {![llength [get_property [get_pins $name] clocks]]} {
        error "handoff_sdc: reference register $name has no clock in $::env(SDC_MODE) mode"
    }
}
file rename -force $out.part $out
puts "handoff_sdc: wrote $out from $::env(SDC_FILE), [llength $references] reference registers, each clocked"
