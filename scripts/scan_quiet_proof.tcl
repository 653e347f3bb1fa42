# Proof that no macro is enabled while scan_en is high, on a routed netlist
#
# The interface specification (scan test) has no macro see a clock edge with ce or we active
# while scan_en is high. The sign-off's equivalence check compares with scan_en at 0, and every
# mode's constraints hold scan_en by case analysis, so neither covers the gating of release 1.4
# at the macro pins. This check sets scan_en to 1, leaves every other port and every register
# unknown, and propagates the constant through the netlist's cells with the timer's three-valued
# simulation. A macro pin that comes out 0 is 0 for every state and every other input. Any other
# value fails. With scan_en at 0 each pin must come out unknown, so that the proof can't pass on
# a pin that is tied off.

proc fail {text} {
    puts "scan_quiet_proof: FAIL $text"
    exit 1
}

if {[catch {

foreach name {SCAN_QUIET_DEF FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file isfile $::env(SCAN_QUIET_DEF)]} {
    fail "no such file $::env(SCAN_QUIET_DEF)"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_256x32}
set enable_pins {ce_in we_in}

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
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt TT]
    }
}
foreach sram $sram_masters {
    read_liberty $platform/lib/NLDM/$sram.lib
}
read_def $::env(SCAN_QUIET_DEF)

# The macro pins, from the layout's masters
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        foreach name $enable_pins {
            set pin [get_pins -quiet [$inst getName]/$name]
            if {[llength $pin] != 1} {
                fail "macro [$inst getName] has no pin $name"
            }
            lappend pins $pin
        }
    }
}
set macros [expr {[llength $pins] / [llength $enable_pins]}]
if {$macros != 11} {
    fail "found $macros macros, not 11"
}
set scan_en [get_ports -quiet scan_en]
if {[llength $scan_en] != 1} {
    fail "no port scan_en"
}

# Each pin's value with scan_en at 0 and at 1
proc values {pins} {
    set result {}
    foreach pin $pins {
        lappend result [get_full_name $pin] [sta::pin_sim_logic_value $pin]
    }
    return $result
}
set_case_analysis 0 $scan_en
set at_0 [values $pins]
unset_case_analysis $scan_en
set_case_analysis 1 $scan_en
set at_1 [values $pins]

set misses 0
foreach {name value} $at_0 {
    if {$value ne "X"} {
        puts "scan_quiet_proof: $name is constant $value with scan_en at 0"
        incr misses
    }
}
foreach {name value} $at_1 {
    if {$value ne "0"} {
        puts "scan_quiet_proof: $name is $value with scan_en at 1, not 0"
        incr misses
    }
}
if {$misses > 0} {
    fail "$misses of [llength $pins] macro enable pins are not held at 0 by scan_en alone"
}
puts "scan_quiet_proof: PASS [llength $pins] enable pins of $macros macros are 0 whenever scan_en is 1, for every state and input"

} message]} {
    fail "script error: $message"
}
