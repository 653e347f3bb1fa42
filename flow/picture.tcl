# Layout picture from a DEF, for the README and the run records

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
    read_lef $platform/lef/$sram.lef
}
read_def $::env(PICTURE_DEF)

# Bus nets, from the pass-through ports through the stages
set bus_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_pass_through.*} [$inst getName]]} {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend bus_nets [$net getName]
            }
        }
    }
}
set bus_nets [lsort -unique $bus_nets]

# The display controls work only with the GUI up, so the drawing runs inside it, unseen.
# Supply straps above M7 would hide everything, so the routed view draws M1 to M7. The
# floorplan view draws the macros, cells and pins, and of the wiring only the pass-through
# bus's nets.
proc draw_picture {} {
    if {[info exists ::env(PICTURE_STYLE)] && $::env(PICTURE_STYLE) eq "floorplan"} {
        set hidden {M1 M2 M3 M4 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad}
        gui::set_display_controls "Nets/Signal" visible false
        gui::set_display_controls "Nets/Clock" visible false
        foreach net $::bus_nets {
            gui::highlight_net $net 0
        }
    } else {
        set hidden {M8 M9 V7 V8 V9 Pad}
    }
    foreach layer $hidden {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Regions" visible true
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show draw_picture false
