# Libraries, corners and the design for each stage of the kvc_slice layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/queries.tcl

foreach name {RESULTS_DIR REPORTS_DIR SDC_FILE} {
    if {![info exists ::env($name)]} {
        error "setup: $name is not set"
    }
}
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

# Physical views
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
    set tag [string range $vt 0 end-2]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_256x32}
foreach sram $sram_masters {
    read_lef $platform/lef/$sram.lef
}

# Timing views: slow corner for setup, fast corner for hold. The SRAMs have one view only.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt $::env(ASAP7_USE_VT) {
        foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                      SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $file $vt $tag]
        }
    }
    foreach sram $sram_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
    }
}

# The design from the netlist or from the previous stage's DEF, then constraints and wire values
proc load_design {source} {
    if {[file extension $source] eq ".def"} {
        read_def $source
    } else {
        read_verilog $source
        link_design $::env(DESIGN_NAME)
    }
    global_connections

    # A constraint that matches nothing stops the stage
    set sdc_log $::env(REPORTS_DIR)/read_sdc.log
    sta::redirect_file_begin $sdc_log
    read_sdc $::env(SDC_FILE)
    sta::redirect_file_end
    set file [open $sdc_log]
    set unmatched [regexp -all -line -inline {^.*(?:not found|does nothing|is empty).*$} [read $file]]
    close $file
    if {[llength $unmatched]} {
        error "setup: constraints match nothing: [join $unmatched {; }]"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl

    # The platform gives M8 and M9 no resistance, so the drop analysis would stop (PSM-0021).
    # These are the sheet values sign-off uses, 0.401 ohm a square at the 40 nm minimum width.
    set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1.0e-10
    set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1.0e-10

    set_dont_use $::env(DONT_USE_CELLS)
}

proc global_connections {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

proc save_stage {name} {
    write_def $::env(RESULTS_DIR)/$name.def
}
