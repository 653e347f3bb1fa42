# Worst paths through the cells that the release 1.4 ECO added, at one corner and grade

proc fail {text} {
    puts "eco_paths: FAIL $text"
    exit 1
}

if {[catch {

# Settings
foreach name {ECO_PATHS_DEF ECO_PATHS_SPEF ECO_PATHS_SDC ECO_PATHS_CORNER ECO_PATHS_OUT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {ECO_PATHS_DEF ECO_PATHS_SPEF ECO_PATHS_SDC} {
    if {![file isfile $::env($name)]} {
        fail "$name: no such file $::env($name)"
    }
}
set corner $::env(ECO_PATHS_CORNER)
if {$corner ni {SS FF}} {
    fail "ECO_PATHS_CORNER '$corner' is not SS or FF"
}
set side [expr {$corner eq "SS" ? "max" : "min"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_256x32}

# Views and layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram $sram_masters {
    read_lef $platform/lef/$sram.lef
}
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
    foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt $corner]
    }
}
foreach sram $sram_masters {
    read_liberty $platform/lib/NLDM/$sram.lib
}
read_def $::env(ECO_PATHS_DEF)
read_spef $::env(ECO_PATHS_SPEF)
set_cmd_units -time ps -capacitance fF
set ::clock_tree_built 1
read_sdc $::env(ECO_PATHS_SDC)
set_propagated_clock [all_clocks]

# The ECO's cells: the TAP cones copied from the new netlist and the gates at the macro pins
set groups [dict create tap {} macro_pins {} isolation {}]
foreach cell [get_cells -quiet eco_*] {
    set name [get_full_name $cell]
    set group [expr {[string match eco_u_store_* $name] ? "macro_pins" : [string match eco_isolation_* $name] ? "isolation" : "tap"}]
    dict lappend groups $group {*}[get_pins -of_objects $cell -filter "direction == output"]
}
set out [open $::env(ECO_PATHS_OUT) w]
dict for {group pins} $groups {
    if {[llength $pins] == 0} {
        fail "no output pin of the group $group"
    }
    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        fail "no timed path through the group $group"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set line [format "eco_paths: %s %s %s slack %.1f ps, %s to %s" $corner $side $group $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $out $line
    with_output_to_variable text {report_checks -through $pins -path_delay $side -format full -fields {slew cap}}
    puts $out $text
}
close $out

} message]} {
    fail $message
}
