# Synthesis of kvc_slice at the slow corner
# gatesyn tools/synth.tcl TOP OUT_DIR SDC flat|units FILE..

lassign $argv top out_dir sdc_file hierarchy
set sources [lrange $argv 4 end]
file mkdir $out_dir

set_thread_count 4

# LVT and RVT at SS; SLVT is left to repair after placement. Macros come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}

# Only flops with a scan twin (DFFHQN to SDFH, DFFLQN to SDFL), and the TAP's DFFASRHQN.
# Scan flops, latches and the Q-output flops come in later or not at all.
# The small xp cells are barred as in the platform, for pin access.
set_dont_use {
    DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*
    *x1p*_ASAP7* *xp*_ASAP7*
}

read_rtl -top $top $sources
if {$hierarchy eq "units"} {
    set_keep_hierarchy -all -across
}

# Registers keep their names and polarity, so that the RTL check can pair them
set_reset_inputs {rst_n trst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A unit alone has none of the top's ports, so it is built against the core period
set period_option {}
if {$sdc_file eq "none"} {
    set period_option {-period 1000}
} else {
    read_sdc -read_dir /opt/signoff $sdc_file
}

if {$hierarchy eq "units"} {
    synthesize {*}$period_option
    report_results > $out_dir/results.txt
    report_cell_usage > $out_dir/cells_by_module.txt
    exit 0
}

synthesize {*}$period_option -stages $out_dir/stages
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist $out_dir/$top.v
