# Holds a placed kvc_slice DEF (CHECK_DEF) and the layout settings to the floorplan and scan targets

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set results {}

proc result {name state text} {
    global results
    lappend results [format "%-4s %-12s %s" $state $name $text]
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc inside {box lx ly ux uy} {
    expr {[um [$box xMin]] >= $lx - 1e-3 && [um [$box yMin]] >= $ly - 1e-3 &&
          [um [$box xMax]] <= $ux + 1e-3 && [um [$box yMax]] <= $uy + 1e-3}
}

proc overlaps {box lx ly ux uy} {
    expr {[um [$box xMin]] < $ux - 1e-3 && [um [$box xMax]] > $lx + 1e-3 &&
          [um [$box yMin]] < $uy - 1e-3 && [um [$box yMax]] > $ly + 1e-3}
}

proc check_all {} {
    global flow_dir
    source $flow_dir/settings.tcl
    source $flow_dir/queries.tcl
    foreach name {CHECK_DEF CHECK_REPORT} {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    if {![file readable $::env(CHECK_DEF)]} {
        error "no DEF at $::env(CHECK_DEF)"
    }

    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(ASAP7_USE_VT) {
        read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
    }
    foreach sram {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
        read_lef $platform/lef/$sram.lef
    }
    read_def $::env(CHECK_DEF)
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "the DEF holds no design"
    }

    set core [$block getCoreArea]
    set die [$block getDieArea]
    set core_lx [um [$core xMin]]
    set core_ly [um [$core yMin]]
    set core_ux [um [$core xMax]]
    set core_uy [um [$core yMax]]

    # Outline
    set ratio [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
    set target [expr {1.0 / $::env(CORE_ASPECT_RATIO)}]
    result outline [expr {abs($ratio / $target - 1.0) <= 0.01 ? "PASS" : "FAIL"}] \
        [format "core %.2f x %.2f um, width over height %.3f (target %.3f)" \
            [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $ratio $target]

    # Utilization, counted as sign-off counts it
    set used 0.0
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
            continue
        }
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    set utilization [expr {100.0 * $used / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]
    set high [expr {$::env(CORE_UTILIZATION) + 0.5}]
    set low [expr {$::env(CORE_UTILIZATION) / (1.0 + $::env(GROWTH_ALLOWANCE)) - 0.5}]
    result utilization [expr {$utilization >= $low && $utilization <= $high && $unplaced == 0 ? "PASS" : "FAIL"}] \
        [format "%.2f%% of the core, within %.1f to %.1f%% (the final target less the growth allowance); %d unplaced" \
            $utilization $low $high $unplaced]

    # Macros: count, orientation, grid, overlaps
    set macros [macro_roles]
    set faults [macro_faults]
    set count 0
    foreach inst [$block getInsts] {
        incr count [[$inst getMaster] isBlock]
    }
    if {$count != 11 || [dict size $macros] != 11} {
        lappend faults "$count macros, [dict size $macros] of them known by name, for 11"
    }
    set orients {}
    dict for {key inst} $macros {
        lappend orients "$key [$inst getOrient]"
    }
    result macros [expr {[llength $faults] ? "FAIL" : "PASS"}] \
        [expr {[llength $faults] ? [join $faults "; "] : "11 placed in R0, R180, MX or MY: [join $orients {, }]"}]

    # Keep-outs: macro halos, the pass-through channel, the bus and test fences
    set halo_x $::env(MACRO_ROWS_HALO_X)
    set halo_y $::env(MACRO_ROWS_HALO_Y)
    set keepouts {}
    dict for {key inst} $macros {
        set box [$inst getBBox]
        lappend keepouts $key [list [expr {[um [$box xMin]] - $halo_x}] [expr {[um [$box yMin]] - $halo_y}] \
            [expr {[um [$box xMax]] + $halo_x}] [expr {[um [$box yMax]] + $halo_y}]]
    }
    lassign [pass_channel] channel_ly channel_uy
    set west_edge [tcl::mathfunc::min {*}[lmap {key box} $keepouts {lindex $box 0}]]
    set value_lx [um [[[dict get $macros u_value] getBBox] xMin]]
    lappend keepouts "pass channel" [list $west_edge $channel_ly $value_lx $channel_uy]
    set intruders {}
    set stage_faults {}
    set test_faults {}
    set collar_faults {}
    set collar_count 0
    set pass_count 0
    set test_region [$block findRegion test_corner]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach {name keepout} $keepouts {
            if {[overlaps $box {*}$keepout]} {
                lappend intruders "[$inst getName] in $name"
            }
        }
        if {[string match u_pass_through.* [$inst getName]] && [$master isSequential]} {
            incr pass_count
            if {[drives_port $inst pt_out*]} {
                set fence [list [expr {$core_ux - $::env(PASS_STAGE_WIDTH)}] $channel_ly $core_ux $channel_uy]
            } else {
                set fence [list $core_lx $channel_ly [expr {$core_lx + $::env(PASS_STAGE_WIDTH)}] $channel_uy]
            }
            if {![inside $box {*}$fence]} {
                lappend stage_faults [$inst getName]
            }
        }
        if {[regexp {^u_store\.(u_dense_[0-7]|u_scale|u_value|u_index)\.} [$inst getName] -> key] &&
            [$master isSequential]} {
            incr collar_count
            set region [$block findRegion collar_$key]
            if {$region eq "NULL"} {
                lappend collar_faults "no collar_$key fence"
            } else {
                set area [lindex [$region getBoundaries] 0]
                if {![inside $box [um [$area xMin]] [um [$area yMin]] [um [$area xMax]] [um [$area yMax]]]} {
                    lappend collar_faults [$inst getName]
                }
            }
        }
        if {[is_test_logic $inst]} {
            if {$test_region eq "NULL"} {
                lappend test_faults "no test_corner fence"
                break
            }
            set area [lindex [$test_region getBoundaries] 0]
            if {![inside $box [um [$area xMin]] [um [$area yMin]] [um [$area xMax]] [um [$area yMax]]]} {
                lappend test_faults [$inst getName]
            }
        }
    }
    result keep-outs [expr {[llength $intruders] ? "FAIL" : "PASS"}] \
        [expr {[llength $intruders] ? "[llength $intruders] cells, such as [lrange $intruders 0 4]" : \
            [format "no cell within %.1f x %.1f um of a macro or in the channel (y %.2f to %.2f um)" $halo_x $halo_y $channel_ly $channel_uy]}]
    result bus-stages [expr {[llength $stage_faults] || $pass_count != 514 ? "FAIL" : "PASS"}] \
        [expr {[llength $stage_faults] ? "[llength $stage_faults] pass-through flops away from their pins, such as [lrange $stage_faults 0 4]" : \
            "$pass_count pass-through flops, each stage within $::env(PASS_STAGE_WIDTH) um of its edge in the channel"}]
    result collars [expr {[llength $collar_faults] || $collar_count == 0 ? "FAIL" : "PASS"}] \
        [expr {[llength $collar_faults] ? "[llength $collar_faults] collar registers away from their macro's pins, such as [lrange $collar_faults 0 4]" : \
            "$collar_count collar registers, each in the pin channel beside its macro"}]
    result test-corner [expr {[llength $test_faults] ? "FAIL" : "PASS"}] \
        [expr {[llength $test_faults] ? "outside the south-west fence: [lrange $test_faults 0 4]" : "TAP and BIST registers in the south-west fence"}]

    # Pin sides and layers
    set max_layer [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set die_ux [um [$die xMax]]
    set die_uy [um [$die yMax]]
    set pin_faults {}
    set sides [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set bpins [$bterm getBPins]
        if {[llength $bpins] == 0} {
            lappend pin_faults "$name has no pin"
            continue
        }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $max_layer} {
            lappend pin_faults "$name on [$layer getName]"
        }
        set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
        set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
        if {[um [$box yMin]] <= 1e-3} {
            set side south
        } elseif {[um [$box yMax]] >= $die_uy - 1e-3} {
            set side north
        } elseif {[um [$box xMin]] <= 1e-3} {
            set side west
        } elseif {[um [$box xMax]] >= $die_ux - 1e-3} {
            set side east
        } else {
            set side inside
        }
        dict incr sides $side
        if {[regexp {^(tck|trst_n|tms|tdi|tdo|tdo_en|test_mode|scan_en|scan_in\[|scan_out\[)} $name]} {
            set wanted [expr {$side eq "south" && $x <= $::env(TEST_PIN_SPAN) ? "" : "south-west"}]
        } elseif {[regexp {^(wr_|clk$|rst_n$)} $name]} {
            set wanted [expr {$side eq "south" ? "" : "south"}]
        } elseif {[regexp {^rd_} $name]} {
            set wanted [expr {$side eq "north" ? "" : "north"}]
        } elseif {[regexp {^pt_in_} $name]} {
            set wanted [expr {$side eq "west" && $y >= $channel_ly && $y <= $channel_uy ? "" : "west, in the channel"}]
        } elseif {[regexp {^pt_out_} $name]} {
            set wanted [expr {$side eq "east" && $y >= $channel_ly && $y <= $channel_uy ? "" : "east, in the channel"}]
        } else {
            set wanted "a side of its own"
        }
        if {$wanted ne ""} {
            lappend pin_faults "$name on the $side edge, wanted $wanted"
        }
    }
    result pins [expr {[llength $pin_faults] ? "FAIL" : "PASS"}] \
        [expr {[llength $pin_faults] ? "[llength $pin_faults] faults, such as [join [lrange $pin_faults 0 4] {; }]" : \
            "every port on its edge and on $::env(MAX_ROUTING_LAYER) or below: $sides"}]

    # Routing layers: signals on M1 to M7, and only the supplies above
    set layer_faults {}
    set file [open $::env(CHECK_DEF)]
    set section ""
    set net ""
    set supply_layers {}
    while {[gets $file line] >= 0} {
        if {[regexp {^(SPECIALNETS|NETS) } $line -> section]} {
            continue
        }
        if {[regexp {^END (SPECIALNETS|NETS)} $line]} {
            set section ""
            continue
        }
        if {$section eq ""} {
            continue
        }
        regexp {^\s*-\s+(\S+)} $line -> net
        foreach layer [regexp -all -inline {\m(M[0-9]|Pad)\M} $line] {
            set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
            if {$section eq "NETS" && $level > $max_layer} {
                lappend layer_faults "signal net $net on $layer"
            }
            if {$section eq "SPECIALNETS"} {
                if {$net ni {VDD VSS}} {
                    lappend layer_faults "special net $net"
                }
                dict set supply_layers $layer 1
            }
        }
    }
    close $file
    foreach layer {M8 M9} {
        if {![dict exists $supply_layers $layer]} {
            lappend layer_faults "no supply strap on $layer"
        }
    }
    if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
        lappend layer_faults "the flow routes up to $::env(MAX_ROUTING_LAYER)"
    }
    result layers [expr {[llength $layer_faults] ? "FAIL" : "PASS"}] \
        [expr {[llength $layer_faults] ? [join [lrange [lsort -unique $layer_faults] 0 4] "; "] : \
            "signals on M1 to $::env(MAX_ROUTING_LAYER), supplies on [lsort [dict keys $supply_layers]]"}]

    check_chains
}

# Scan chains: each scan_in[i] reaches scan_out[i] through scan cells only, every scan cell
# is in one chain, and the longest chain is at most SCAN_BALANCE_PCT longer than the shortest.
proc scan_input {iterm} {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    expr {([string match SDF* $cell] && $pin eq "SI") ||
          ([string match *.scan_mux [$inst getName]] && $pin eq "A1") ||
          ([regexp {^D[HL]L} $cell] && $pin eq "D")}
}

# The gate that holds a chain's scan_out low outside test mode passes the chain on its A pin
proc output_gate {iterm} {
    expr {[string match scan_out_gate_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"}
}

# The chain's next stops on a net: scan inputs and output ports, through buffers, inverters
# and the output gates
proc next_stops {net depth} {
    set stops {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend stops [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[scan_input $iterm]} {
            lappend stops [list cell $inst]
        } elseif {$depth > 0 && ([is_buffer_or_inverter [$inst getMaster]] || [output_gate $iterm])} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend stops {*}[next_stops [$out getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $stops
}

proc check_chains {} {
    set block [ord::get_db_block]
    set scan_cells 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] || [string match *.scan_mux [$inst getName]]} {
            incr scan_cells
        }
    }
    set faults {}
    set lengths {}
    set seen [dict create]
    for {set chain 0} {$chain < $::env(SCAN_CHAIN_COUNT)} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend faults "no scan_in\[$chain\]"
            continue
        }
        set net [$port getNet]
        set length 0
        while {1} {
            set stops [next_stops $net 16]
            if {[llength $stops] != 1} {
                lappend faults "scan_in\[$chain\] meets [llength $stops] ways on after $length cells"
                break
            }
            lassign [lindex $stops 0] kind object
            if {$kind eq "port"} {
                if {$object ne "scan_out\[$chain\]"} {
                    lappend faults "scan_in\[$chain\] ends at $object"
                }
                break
            }
            if {[dict exists $seen $object]} {
                lappend faults "[$object getName] stands in two chains"
                break
            }
            dict set seen $object 1
            if {![regexp {^D[HL]L} [[$object getMaster] getName]]} {
                incr length
            }
            # A flop behind a scan mux goes on from its own output, a scan cell or latch likewise
            set next NULL
            set inst $object
            if {[string match *.scan_mux [$inst getName]]} {
                set flop [$block findInst [string range [$inst getName] 0 end-9]]
                if {$flop ne "NULL"} {
                    set inst $flop
                }
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set next [$iterm getNet]
                }
            }
            if {$next eq "NULL"} {
                lappend faults "[$inst getName] drives nothing"
                break
            }
            set net $next
        }
        lappend lengths $length
    }
    set total [tcl::mathop::+ {*}$lengths]
    if {$total != $scan_cells} {
        lappend faults "$total of $scan_cells scan cells are in chains"
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$shortest == 0 || $longest > $shortest * (1.0 + $::env(SCAN_BALANCE_PCT) / 100.0)} {
        lappend faults "chains of $shortest to $longest cells"
    }
    result chains [expr {[llength $faults] ? "FAIL" : "PASS"}] \
        [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : \
            "$::env(SCAN_CHAIN_COUNT) chains of $shortest to $longest cells, $total in all"}]
}

set status [catch check_all message]
if {$status} {
    result check FAIL "could not finish: $message"
}
set failed [llength [lsearch -all $results FAIL*]]
lappend results [expr {$failed ? "floorplan check: $failed failed" : "floorplan check: all passed"}]
puts [join $results \n]
if {[info exists ::env(CHECK_REPORT)]} {
    set file [open $::env(CHECK_REPORT) w]
    puts $file [join $results \n]
    close $file
}
exit [expr {$failed ? 1 : 0}]
