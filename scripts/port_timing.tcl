# Worst paths through some ports of the routed kvc_slice at one corner, for scripts/liberty_vs_signoff.py

foreach name {RESULTS_DIR PORT_CORNER PORT_MODE PORT_LIST PORT_REPORT} {
    if {![info exists ::env($name)]} {
        error "port_timing: $name is not set"
    }
}
set results $::env(RESULTS_DIR)
set tag [dict get {slow SS typical TT fast FF} $::env(PORT_CORNER)]
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212

# Libraries, as flow/views.tcl reads them
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_256x32}
foreach sram $sram_masters {
    read_lef $platform/lef/$sram.lef
}
foreach vt {RVT LVT SLVT} {
    foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $file $vt $tag]
    }
}
foreach sram $sram_masters {
    read_liberty $platform/lib/NLDM/$sram.lib
}

# Design
read_verilog $results/6_final.v
link_design kvc_slice
set_cmd_units -time ps -capacitance fF
read_sdc $results/6_final_$::env(PORT_MODE).sdc
read_spef $results/6_final.spef

# One report per port, delay and transition at the port
set report [open $::env(PORT_REPORT) w]
foreach port $::env(PORT_LIST) {
    set object [get_ports $port]
    set direction [get_property $object direction]
    foreach delay {max min} {
        foreach transition {rise fall} {
            if {$direction eq "input"} {
                set through [list -${transition}_from $object]
            } else {
                set through [list -${transition}_to $object]
            }
            sta::redirect_string_begin
            report_checks {*}$through -path_delay $delay -format full_clock_expanded -fields {slew} -digits 3
            set text [sta::redirect_string_end]
            puts $report "== $port $direction $delay $transition"
            puts $report $text
        }
    }
}
close $report
puts "port_timing: [llength $::env(PORT_LIST)] ports in $::env(PORT_REPORT)"
