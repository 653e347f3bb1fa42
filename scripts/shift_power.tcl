# Power of the routed kvc_slice in scan shift at TT, on the shift simulation's activity

proc fail {text} {
    puts "shift_power: FAIL $text"
    exit 1
}

proc loaded {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}]
}

proc setting {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}

if {[catch {

# Settings
foreach name {SHIFT_POWER_NETLIST SHIFT_POWER_VCD SHIFT_POWER_SDC SHIFT_POWER_REPORT FLOW_HOME} {
    if {[setting $name] eq ""} {
        fail "$name is not set"
    }
}
set netlist $::env(SHIFT_POWER_NETLIST)
set spef [setting SHIFT_POWER_SPEF]
if {$spef eq ""} {
    set spef [file rootname $netlist].spef
}
set activity $::env(SHIFT_POWER_VCD)
set sdc $::env(SHIFT_POWER_SDC)
set scope [setting SHIFT_POWER_SCOPE]
if {$scope eq ""} {
    set scope scan_shift_tb/dut
}
foreach path [list $netlist $spef $activity $sdc] {
    if {![file isfile $path]} {
        fail "no such file $path"
    }
}
if {[file size $activity] == 0} {
    fail "$activity is empty"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Liberty. The cells' libraries go first, since the first sets the units.
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach pattern {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                     SEQ_%s_TT_nldm_220123.lib SIMPLE_%s_TT_nldm_211120.lib.gz} {
        lappend libraries $lib_dir/asap7sc7p5t_[format $pattern $vt]
    }
}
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

# Netlist
set channel [open $netlist]
set top ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> top]} {
        break
    }
}
close $channel
if {$top eq ""} {
    fail "$netlist has no module"
}
read_verilog $netlist
link_design $top

set unmapped {}
set instances 0
foreach inst [sta::network_leaf_instances] {
    incr instances
    if {[$inst liberty_cell] eq "NULL"} {
        set cell [get_property $inst ref_name]
        if {![regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
            lappend unmapped "[get_full_name $inst] ($cell)"
        }
    }
}
if {[llength $unmapped] > 0} {
    fail "no Liberty cell for [llength $unmapped] of the instances, the first is [lindex $unmapped 0]"
}

# Shift constraints
read_sdc $sdc
set clocks {}
foreach name {clk tck} {
    set clock [get_clocks -quiet $name]
    if {[llength $clock] == 0} {
        fail "$sdc defines no clock $name"
    }
    lappend clocks [format "%s %.1f ns" $name [expr {[sta::time_ui_sta [get_property $clock period]] * 1e9}]]
}
# The netlist has its clock tree, so the clocks are taken through it
set_propagated_clock [all_clocks]

# Parasitics
read_spef $spef
set annotation_report [file rootname $::env(SHIFT_POWER_REPORT)]_parasitics.rpt
file mkdir [file dirname $annotation_report]
report_parasitic_annotation -report_unannotated > $annotation_report
set channel [open $annotation_report]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
        -> count listed partial]} {
    fail "no count of unannotated drivers in $annotation_report"
}
# A driver whose net has no load has no wire, and so no parasitics
set unannotated {}
foreach name [split [string trim $listed] "\n"] {
    set name [string trim $name]
    if {[loaded [get_pins $name]]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated] > 0} {
    fail "$spef leaves [llength $unannotated] loaded drivers without parasitics, the first is [lindex $unannotated 0]"
}
if {$partial > 0} {
    fail "$spef leaves $partial drivers partially without parasitics, see $annotation_report"
}
set dangling $count

# Activity
read_vcd -scope $scope $activity
set pins 0
set from_vcd 0
set toggling 0
set missing {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ni {input output}} {
        continue
    }
    incr pins
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "vcd"} {
        incr from_vcd
        if {$density > 0} {
            incr toggling
        }
    } elseif {$origin ne "clock" && $origin ne "constant" && [loaded $pin]} {
        lappend missing [get_full_name $pin]
    }
}
if {$from_vcd == 0} {
    fail "$activity sets the activity of none of the $pins pins under $scope"
}
if {$toggling == 0} {
    fail "$activity has no transition on any of the $from_vcd pins it sets"
}
if {[llength $missing] > 0} {
    fail "$activity sets no activity on [llength $missing] pins, the first is [lindex $missing 0]"
}

# Power
set power_report [file rootname $::env(SHIFT_POWER_REPORT)]_groups.rpt
report_power -digits 6 > $power_report
set channel [open $power_report]
set table [read $channel]
close $channel
set groups {Sequential registers Combinational combinational Clock clock Macro macros Pad pads}
set number {([-+0-9.eE]+)}
foreach group [concat [dict keys $groups] Total] {
    if {![regexp -line "^$group\\s+$number\\s+$number\\s+$number\\s+$number" $table -> internal switching leakage sum]} {
        fail "no $group line in $power_report"
    }
    set total($group) [expr {$sum * 1e3}]
}
set design_total $total(Total)
if {![string is double -strict $design_total] || $design_total <= 0} {
    fail "total power is '$design_total' mW"
}

# Report
set lines {}
lappend lines "Power of $top in scan shift at TT"
lappend lines "Netlist: $netlist"
lappend lines "Parasitics: $spef, with $dangling unloaded drivers unannotated"
lappend lines "Constraints: $sdc, clocks [join $clocks {, }]"
lappend lines "Activity: $activity, from the VCD on $from_vcd of $pins pins"
lappend lines ""
lappend lines [format "%-16s %12s %8s" group "power mW" share]
foreach {group label} $groups {
    lappend lines [format "%-16s %12.4f %7.1f%%" $label $total($group) [expr {100.0 * $total($group) / $design_total}]]
}
lappend lines [format "%-16s %12.4f" total $design_total]
lappend lines "" $table
set channel [open $::env(SHIFT_POWER_REPORT) w]
puts $channel [join $lines "\n"]
close $channel

# Summary
puts [format "shift_power: %s in shift at TT, total %.4f mW" $top $design_total]
foreach {group label} $groups {
    if {$group eq "Pad" && $total(Pad) == 0} continue
    puts [format "shift_power:   %s %.4f mW" $label $total($group)]
}
puts "shift_power: activity from the VCD on $from_vcd of $pins pins, report in $::env(SHIFT_POWER_REPORT)"
puts "shift_power: PASS"

} error]} {
    fail "error: $error"
}
