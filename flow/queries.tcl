# Lookups on the database shared by the layout stages and the floorplan check

# The macros by role, from their instance names
proc macro_roles {} {
    set roles [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] &&
            [regexp {(u_dense_[0-7]|u_scale|u_value|u_index)\.} [$inst getName] -> key]} {
            dict set roles $key $inst
        }
    }
    return $roles
}

# The clock gate in front of an SRAM's clock pin
proc macro_clock_gate {sram} {
    set net [[$sram findITerm clk] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        error "macro_clock_gate: nothing drives [$sram getName]/clk"
    }
    set gate [[$net getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "macro_clock_gate: [$sram getName]/clk is driven by [$gate getName], not a clock gate"
    }
    return $gate
}

# The gap between the macro rows, in microns
proc pass_channel {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set lower_top {}
    set upper_bottom {}
    dict for {key inst} [macro_roles] {
        set box [$inst getBBox]
        if {[regexp {u_dense_[4-7]} $key]} {
            lappend upper_bottom [$box yMin]
        } elseif {$key ne "u_value"} {
            lappend lower_top [$box yMax]
        }
    }
    if {[llength $lower_top] == 0 || [llength $upper_bottom] == 0} {
        error "pass_channel: the macro rows are not there"
    }
    list [expr {double([tcl::mathfunc::max {*}$lower_top]) / $dbu}] \
        [expr {double([tcl::mathfunc::min {*}$upper_bottom]) / $dbu}]
}

proc is_buffer_or_inverter {master} {
    if {[$master isSequential] || [$master isBlock]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT {incr inputs}
            OUTPUT {incr outputs}
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

# Whether a net reaches an output port of the given pattern, directly or through a few
# buffers and inverters
proc net_reaches_output {net pattern depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match $pattern [$bterm getName]]} {
            return 1
        }
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_buffer_or_inverter [[$iterm getInst] getMaster]]} {
            continue
        }
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" &&
                [net_reaches_output [$out getNet] $pattern [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

proc drives_port {inst pattern} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
            [net_reaches_output [$iterm getNet] $pattern 8]} {
            return 1
        }
    }
    return 0
}

# Faults of the macros: unplaced, turned on their side, off the grid, outside the core or overlapping
proc macro_faults {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend faults "$name is not placed"
            continue
        }
        if {[$inst getOrient] ni {R0 R180 MX MY}} {
            lappend faults "$name stands in [$inst getOrient]"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name reaches outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $faults
}

proc is_test_logic {inst} {
    expr {[[$inst getMaster] isSequential] && [regexp {^u_(tap|tap_bridge|mbist)\.} [$inst getName]]}
}

# Fence members: the pass-through flops by their ports, the collar and test registers by name.
# The scan swap rebuilds every flop, so this runs again after it.
proc fence_members {} {
    set block [ord::get_db_block]
    set names {pass_west pass_east test_corner}
    foreach key [dict keys [macro_roles]] {
        lappend names collar_$key
    }
    foreach name $names {
        set region [$block findRegion $name]
        if {$region eq "NULL"} {
            error "fence_members: no fence $name"
        }
        # A DEF keeps no empty group, and the swap empties them
        set group($name) [$block findGroup $name]
        if {$group($name) eq "NULL"} {
            set group($name) [odb::dbGroup_create $region $name]
        }
        set count($name) 0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getGroup] ne "NULL"} {
            incr count([[$inst getGroup] getName])
            continue
        }
        if {![$master isSequential] || [$master isBlock]} {
            continue
        }
        set name ""
        if {[is_test_logic $inst]} {
            set name test_corner
        } elseif {[regexp {^u_store\.(u_dense_[0-7]|u_scale|u_value|u_index)\.} [$inst getName] -> key]} {
            set name collar_$key
        } elseif {[string match u_pass_through.* [$inst getName]]} {
            set name [expr {[drives_port $inst pt_out*] ? "pass_east" : "pass_west"}]
        }
        if {$name ne ""} {
            $group($name) addInst $inst
            incr count($name)
        }
    }
    if {$count(pass_west) != 257 || $count(pass_east) != 257} {
        error "fence_members: pass-through stages hold $count(pass_west) and $count(pass_east) flops, expected 257 each"
    }
}
