# Repair aims and procedures shared by the ECO stages: the timing ECO of the flow and the
# functional ECO of release 1.4

# Whether any mode and corner comes within ECO_SETUP_TARGET or ECO_HOLD_TARGET (ps) of a miss, or
# a limit is broken. Sign-off wants 20 ps of setup at SS and 5 ps of hold at FF. An input's hold
# counts from its reference register, the one nearest the mean clock arrival, and a small change
# of the tree's loads can pick another whose arrival at FF differs by 7 ps (218.1 against
# 224.7 ps on the 1.2 trial layout), so the hold target covers that as well.
setting ECO_SETUP_TARGET 25
setting ECO_HOLD_TARGET  15
proc violations_left {} {
    foreach scene [get_scenes] {
        set scene [get_name $scene]
        if {[worst_slack -max -scene $scene] < $::env(ECO_SETUP_TARGET) ||
            [worst_slack -min -scene $scene] < $::env(ECO_HOLD_TARGET)} {
            return 1
        }
    }
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0}
}

# The cells and places on each net, to find the nets whose wires an edit has made stale
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend terms "[$inst getName]/[[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $terms]
    }
    return $signatures
}

# Threshold voltage back up
#
# A cell that repair placed on a path that has since gained slack leaks for nothing: SLVT some
# four times as much as LVT at SS, and LVT some eight times as much as RVT. Each pass turns every
# cell of one flavour with at least its step of setup slack (ps) into its twin of the next
# flavour up, of the same footprint, so no wire changes. The floor is the ECO target, or the
# slack before the passes where that is less. Cells of a pass that end under the floor go back,
# and a pass that leaves a miss or a broken limit behind goes back whole and ends that flavour.
setting VT_RECOVERY_STEPS {200 120 80 60 45}

# Worst setup slack at a cell's outputs; none for a cell that drives a clock
proc cell_slack {inst} {
    set slack ""
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        if {[[$term getNet] getSigType] eq "CLOCK"} {
            return ""
        }
        set pin_slack [get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] slack_max]
        if {$slack eq "" || $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    return $slack
}

proc flavor_slacks {flavor} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match *_ASAP7_75t_$flavor [$master getName]] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
            continue
        }
        set slack [cell_slack $inst]
        if {$slack ne ""} {
            lappend found $inst $slack
        }
    }
    return $found
}

proc swap_flavor {inst from to} {
    set name [regsub "_ASAP7_75t_$from\$" [[$inst getMaster] getName] "_ASAP7_75t_$to"]
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no $name for [$inst getName]"
    }
    $inst swapMaster $master
}

proc limits_broken {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0}
}

proc recover_vt {from to {floor ""}} {
    if {$floor eq ""} {
        set floor [expr {min($::env(ECO_SETUP_TARGET), [worst_slack -max])}]
    }
    set kept 0
    foreach step $::env(VT_RECOVERY_STEPS) {
        set pass {}
        foreach {inst slack} [flavor_slacks $from] {
            if {$slack >= $step} {
                swap_flavor $inst $from $to
                lappend pass $inst
            }
        }
        for {set round 0} {$round < 4 && [worst_slack -max] < $floor} {incr round} {
            set back {}
            set still {}
            foreach inst $pass {
                if {[cell_slack $inst] < $floor + 5} {
                    lappend back $inst
                } else {
                    lappend still $inst
                }
            }
            foreach inst $back {
                swap_flavor $inst $to $from
            }
            set pass $still
        }
        if {[worst_slack -max] < $floor || [limits_broken]} {
            foreach inst $pass {
                swap_flavor $inst $to $from
            }
            puts "eco: the pass from $from to $to at $step ps went back whole"
            break
        }
        incr kept [llength $pass]
        puts "eco: [llength $pass] cells from $from to $to with $step ps or more, worst setup [format %.1f [worst_slack -max]] ps"
    }
    return $kept
}
