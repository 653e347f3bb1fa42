# Leakage power of the routed kvc_slice at the slow corner, by threshold voltage, against a limit

proc fail {text} {
    puts "leakage_ss: FAIL $text"
    exit 1
}

proc setting {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}

if {[catch {

# Settings
foreach name {LEAKAGE_ACTIVITY LEAKAGE_LIMIT_MW LEAKAGE_REPORT FLOW_HOME} {
    if {[setting $name] eq ""} {
        fail "$name is not set"
    }
}
# An odb of another OpenDB schema can't be read, so the routed DEF is taken in its place
if {[setting LEAKAGE_ODB] ne "" && [setting LEAKAGE_DEF] ne ""} {
    fail "LEAKAGE_ODB and LEAKAGE_DEF are both set"
}
if {[setting LEAKAGE_ODB] ne ""} {
    set layout_variable LEAKAGE_ODB
} elseif {[setting LEAKAGE_DEF] ne ""} {
    set layout_variable LEAKAGE_DEF
} else {
    fail "LEAKAGE_ODB is not set, nor LEAKAGE_DEF"
}
set layout $::env($layout_variable)
foreach name [list $layout_variable LEAKAGE_ACTIVITY] {
    if {![file isfile $::env($name)]} {
        fail "$name: no such file $::env($name)"
    }
}
set limit $::env(LEAKAGE_LIMIT_MW)
if {![string is double -strict $limit] || $limit <= 0} {
    fail "LEAKAGE_LIMIT_MW '$limit' is not a positive number"
}
set corner [setting LEAKAGE_CORNER]
if {$corner eq ""} {
    set corner SS
}
if {$corner ni {SS TT FF}} {
    fail "LEAKAGE_CORNER '$corner' is not SS, TT or FF"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Liberty
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        lappend libraries $lib_dir/asap7sc7p5t_[format $pattern $vt $corner]
    }
}
# The SRAMs have a typical view only, so their leakage is the typical figure at every corner
set macro_masters {fakeram_256x64 fakeram_256x128 fakeram7_256x32}
foreach macro $macro_masters {
    lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
    if {![file isfile $library]} {
        fail "no such Liberty file $library"
    }
}
suppress_message STA 1212
foreach library $libraries {
    read_liberty $library
}

# Design
if {$layout_variable eq "LEAKAGE_ODB"} {
    read_db $layout
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$layout holds no design"
}
set design [$block getName]

# Activity
# The activity file calls OpenSTA's internal setters, which some builds leave out. Where they are
# missing, they are made from set_power_activity, whose density is per user time unit, not per second.
if {[info commands ::sta::set_power_pin_activity] eq ""} {
    proc ::sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins $pin -density [expr {$density * [sta::time_ui_sta 1.0]}] -duty $duty
    }
}
if {[info commands ::sta::set_power_input_port_activity] eq ""} {
    proc ::sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -density [expr {$density * [sta::time_ui_sta 1.0]}] -duty $duty
    }
}
namespace eval ::so {}
source $::env(LEAKAGE_ACTIVITY)
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
        incr annotated
    }
}
if {$annotated == 0} {
    fail "$::env(LEAKAGE_ACTIVITY) sets the activity of none of the $pins pins of $design"
}

# Master types from the layout
set block_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "BLOCK"} {
            lappend block_masters [$master getName]
        }
    }
}

# Instances by group
set groups {RVT LVT SLVT macro physical other}
foreach group $groups {
    set members($group) {}
}
set unmapped {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
        set group physical
    } elseif {[$inst liberty_cell] eq "NULL"} {
        lappend unmapped "[get_full_name $inst] ($cell)"
        continue
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
        set group [dict get {R RVT L LVT SL SLVT} $flavour]
    } elseif {$cell in $block_masters} {
        set group macro
    } else {
        set group other
    }
    lappend members($group) $inst
}
if {[llength $unmapped] > 0} {
    fail "no Liberty cell for [llength $unmapped] of the instances, the first is [lindex $unmapped 0]"
}

# Leakage by group
set scene [sta::cmd_scene]
foreach group $groups {
    set count($group) [llength $members($group)]
    set leakage($group) 0.0
    foreach inst $members($group) {
        if {[$inst liberty_cell] ne "NULL"} {
            set power [lindex [sta::instance_power $inst $scene] 2]
            set leakage($group) [expr {$leakage($group) + $power * 1e3}]
        }
    }
}

set cells [expr {$count(RVT) + $count(LVT) + $count(SLVT)}]
set cell_leakage [expr {$leakage(RVT) + $leakage(LVT) + $leakage(SLVT)}]
set total 0.0
foreach group $groups {
    set total [expr {$total + $leakage($group)}]
}
if {![string is double -strict $total] || $total <= 0} {
    fail "total leakage is '$total' mW"
}

# Report
set labels {RVT "RVT cells" LVT "LVT cells" SLVT "SLVT cells" macro "SRAM macros" physical "fill, tap and decap" \
    other "other instances"}
set lines {}
lappend lines "Leakage of $design at $corner"
lappend lines "Layout: $layout"
lappend lines "Activity: $::env(LEAKAGE_ACTIVITY), set on $annotated of $pins pins"
lappend lines ""
lappend lines [format "%-22s %10s %14s" group instances "leakage mW"]
foreach group $groups {
    if {$group eq "other" && $count(other) == 0} continue
    lappend lines [format "%-22s %10d %14.7f" [dict get $labels $group] $count($group) $leakage($group)]
}
lappend lines [format "%-22s %10d %14.7f" "standard cells" $cells $cell_leakage]
lappend lines [format "%-22s %10s %14.7f" total "" $total]
lappend lines ""
if {$corner ne "TT"} {
    lappend lines "The SRAM macros have no $corner view, so their figure is the typical leakage."
}
if {$total > $limit} {
    set verdict "FAIL total [format %.7f $total] mW is over the limit of $limit mW"
} else {
    set verdict "PASS total [format %.7f $total] mW is within the limit of $limit mW"
}
lappend lines $verdict

file mkdir [file dirname $::env(LEAKAGE_REPORT)]
set channel [open $::env(LEAKAGE_REPORT) w]
puts $channel [join $lines "\n"]
close $channel

# Summary
puts [format "leakage_ss: %s at %s, total %.7f mW, limit %s mW" $design $corner $total $limit]
puts [format "leakage_ss: standard cells %d, %.7f mW" $cells $cell_leakage]
foreach group {RVT LVT SLVT} {
    puts [format "leakage_ss:   %s %d, %.7f mW" $group $count($group) $leakage($group)]
}
puts [format "leakage_ss: macros %d, %.7f mW" $count(macro) $leakage(macro)]
if {$count(other) > 0} {
    puts [format "leakage_ss: other instances %d, %.7f mW" $count(other) $leakage(other)]
}
if {$corner ne "TT"} {
    puts "leakage_ss: the macros are at their typical leakage, there is no $corner view of them"
}
puts "leakage_ss: activity set on $annotated of $pins pins, report in $::env(LEAKAGE_REPORT)"
if {$total > $limit} {
    puts "leakage_ss: $verdict"
    exit 1
}
puts "leakage_ss: PASS"

} error]} {
    fail "error: $error"
}
