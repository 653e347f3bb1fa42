# A stage that runs one hook (the scan swap or the scan stitch) on the previous stage's layout

source [file join [file dirname [info script]] setup.tcl]
load_design $::env(RESULTS_DIR)/$::env(HOOK_FROM).def

source [file join $flow_dir $::env(HOOK).tcl]

global_connect
save_stage $::env(HOOK_TO)
