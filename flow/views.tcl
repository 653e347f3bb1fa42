# Timing view of the routed kvc_slice at one corner (VIEW_CORNER: slow, typical or fast)
#
# Each corner is written in a session of its own. With several corners loaded, a view takes
# delays from the wrong one (the fast view got the slow clock-to-output), which hides hold
# misses at the chip level.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
foreach name {RESULTS_DIR REPORTS_DIR VIEW_CORNER} {
    if {![info exists ::env($name)]} {
        error "views: $name is not set"
    }
}
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_256x32}
foreach sram $sram_masters {
    read_lef $platform/lef/$sram.lef
}
foreach vt $::env(ASAP7_USE_VT) {
    foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $file $vt $tag]
    }
}
foreach sram $sram_masters {
    read_liberty $platform/lib/NLDM/$sram.lib
}

read_def $::env(RESULTS_DIR)/6_final.def
read_sdc $::env(RESULTS_DIR)/6_final_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

# Settings of the timer's own that bring its delays in line with sign-off's, given by the make rule
if {[info exists ::env(VIEW_TIMER_TCL)]} {
    source $::env(VIEW_TIMER_TCL)
}

# The timer derates the model's setup and hold checks but leaves its clock-to-output and clock tree
# arcs nominal, so derate_liberty.py scales those by the SDC's early and late derates. The chip
# then applies no derate of its own to the model.
set name $::env(DESIGN_NAME)_$corner
set written $::env(REPORTS_DIR)/view_${corner}_written.lib
write_timing_model -library_name $name $written
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python $flow_dir/derate_liberty.py --sdc $::env(RESULTS_DIR)/6_final_views.sdc \
    $written $::env(RESULTS_DIR)/$name.lib]

# Slew at the registers' clock pins, which the specification bounds at the typical corner
set slew 0.0
set slowest ""
foreach pin [all_registers -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![[$inst getMaster] isBlock] && [get_property $pin slew_max] > $slew} {
        set slew [get_property $pin slew_max]
        set slowest [get_full_name $pin]
    }
}
set report [open $::env(REPORTS_DIR)/view_$corner.rpt w]
puts $report [format "%s: clock pin slew at most %.1f ps (%s)" $corner $slew $slowest]
puts $report [format "%s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
close $report
puts [exec cat $::env(REPORTS_DIR)/view_$corner.rpt]
