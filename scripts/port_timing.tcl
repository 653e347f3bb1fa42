# Worst paths through every port of the routed kvc_slice at one corner, for scripts/liberty_vs_signoff.py

# PORT_PHASE "slews" writes the slew that the SDC's driving cell gives each input to PORT_SLEWS.
# PORT_PHASE "paths" reads the SDC with its driving cells set aside, drives each input with a ramp
# of that slew, and writes the worst paths to PORT_REPORT. A Liberty view states every arc from the
# transition at its pin, so it can carry a ramp there and no more: a driving cell's drive into the
# routed net from the port to the first buffer cannot be carried. On the 1.5 layout that drive took
# a path from clk 3 to 4 ps less time past the port than a ramp of the same slew did at SS.
foreach name {RESULTS_DIR PORT_CORNER PORT_SDC PORT_PHASE PORT_SLEWS} {
    if {![info exists ::env($name)]} {
        error "port_timing: $name is not set"
    }
}
set phase $::env(PORT_PHASE)
if {$phase ni {slews paths}} {
    error "port_timing: PORT_PHASE is $phase, not slews or paths"
}
if {$phase eq "paths" && ![info exists ::env(PORT_REPORT)]} {
    error "port_timing: PORT_REPORT is not set"
}
set results $::env(RESULTS_DIR)
set tag [dict get {slow SS typical TT fast FF} $::env(PORT_CORNER)]
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212

# Libraries of this corner alone, as flow/views.tcl reads them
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
read_spef $results/6_final.spef

# The grade's own functional constraints, read as the flow reads them once the tree is built, so
# that the port budgets count from the extracted tree. The driving cell comes from this corner's
# library, since no other is loaded.
set ::clock_tree_built 1
set slew_keys {rise max rise_max fall max fall_max rise min rise_min fall min fall_min}
if {$phase eq "slews"} {
    read_sdc $::env(PORT_SDC)
    set_propagated_clock [all_clocks]
    set channel [open $::env(PORT_SLEWS).part w]
    set count 0
    foreach object [all_inputs] {
        set values [lmap {edge side key} $slew_keys {get_property $object slew_${side}_$edge}]
        foreach value $values {
            if {![string is double -strict $value] || $value <= 0} {
                error "port_timing: input [get_full_name $object] has slew '$value'"
            }
        }
        puts $channel "slew [get_full_name $object] $values"
        incr count
    }
    close $channel
    file rename -force $::env(PORT_SLEWS).part $::env(PORT_SLEWS)
    puts "port_timing: slews of $count inputs in $::env(PORT_SLEWS)"
    exit
}
rename set_driving_cell port_timing_set_driving_cell
set ::driving_cells 0
proc set_driving_cell {args} {
    incr ::driving_cells
}
read_sdc $::env(PORT_SDC)
rename set_driving_cell {}
rename port_timing_set_driving_cell set_driving_cell
if {$::driving_cells == 0} {
    error "port_timing: $::env(PORT_SDC) sets no driving cell, so the slews of PORT_SLEWS have no source"
}
set_propagated_clock [all_clocks]
set channel [open $::env(PORT_SLEWS)]
set slews [dict create]
foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 6 || [lindex $line 0] ne "slew"} {
        error "port_timing: cannot read '$line' in $::env(PORT_SLEWS)"
    }
    dict set slews [lindex $line 1] [lrange $line 2 end]
}
close $channel
foreach object [all_inputs] {
    set port [get_full_name $object]
    if {![dict exists $slews $port]} {
        error "port_timing: no slew of input $port in $::env(PORT_SLEWS)"
    }
    foreach {edge side key} $slew_keys value [dict get $slews $port] {
        set_input_transition -$edge -$side $value $object
    }
}

# Every port, then one report per port and transition at the port. The clocks' lack of a common
# period is warned of on every crossing path, which the report has no room for.
suppress_message STA 1010
set report [open $::env(PORT_REPORT).part w]
puts $report "# kvc_slice $::env(PORT_CORNER) [file tail $::env(PORT_SDC)]"
foreach clock [all_clocks] {
    set sources [lmap source [get_property $clock sources] {get_full_name $source}]
    puts $report "clock [get_name $clock] [get_property $clock period] $sources"
}
set ports [lsort -dictionary [lmap object [concat [all_inputs] [all_outputs]] {get_full_name $object}]]
foreach port $ports {
    set object [get_ports $port]
    set direction [get_property $object direction]
    set load [expr {([sta::port_ext_pin_cap $object max] + [sta::port_ext_wire_cap $object max]) * 1e15}]
    puts $report [format "port %s %s %.4f" $port $direction $load]
}
foreach port $ports {
    set object [get_ports $port]
    set direction [get_property $object direction]
    foreach transition {rise fall} {
        if {$direction eq "input"} {
            set through [list -${transition}_from $object]
        } else {
            set through [list -${transition}_to $object]
        }
        sta::redirect_string_begin
        report_checks {*}$through -path_delay min_max -format full_clock_expanded -fields {slew} -digits 3 \
            -no_line_splits
        set text [sta::redirect_string_end]
        puts $report "== $port $direction $transition"
        puts $report [string trim $text]
    }
}
puts $report "# end of [llength $ports] ports"
close $report
file rename -force $::env(PORT_REPORT).part $::env(PORT_REPORT)
puts "port_timing: [llength $ports] ports in $::env(PORT_REPORT)"
