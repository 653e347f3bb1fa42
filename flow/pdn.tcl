# Power grid of kvc_slice

source [file join [file dirname [info script]] setup.tcl]
load_design $::env(RESULTS_DIR)/2_scan_swap.def
fence_members

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Supply nets
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps
#
# The bumps stand on a 50 um array centred on the die, with VDD and VSS alternating like a
# checkerboard, so each rail's nearest bumps are 71 um apart. Each feeds the M9 straps under
# its pad.
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set columns [expr {int(floor(($die_width - $pad) / $pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad) / $pitch)) + 1}]
set bump_x0 [expr {($die_width - $pitch * ($columns - 1)) / 2.0}]
set bump_y0 [expr {($die_height - $pitch * ($rows - 1)) / 2.0}]
set bumps {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        lappend bumps [list $net [expr {$bump_x0 + $pitch * $column}] [expr {$bump_y0 + $pitch * $row}]]
    }
}

# Core grid
#
# M8 and M9 straps alternate VDD and VSS. A VDD strap is centred under every bump column and
# row and VSS straps run 2.5 um to either side, so every pad covers three or four straps of
# its own net.
proc strap {grid layer values {offset 0.0} {spacing {}}} {
    lassign $values width pitch
    if {$spacing eq ""} {
        set spacing [expr {$pitch / 2.0 - $width}]
    }
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch \
        -offset $offset -starts_with POWER
}

proc aligned_offset {bump_origin core_origin values} {
    lassign $values width pitch
    set offset [expr {fmod($bump_origin - $width / 2.0 - $core_origin, $pitch)}]
    expr {$offset < 0 ? $offset + $pitch : $offset}
}

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
strap core M5 $::env(GRID_M5) 0.3 0.072
strap core M6 $::env(GRID_M6) 0.513 0.096
strap core M7 $::env(GRID_M7) 1.0 0.2
strap core M8 $::env(GRID_M8) [aligned_offset $bump_y0 $core_ly $::env(GRID_M8)]
strap core M9 $::env(GRID_M9) [aligned_offset $bump_x0 $core_lx $::env(GRID_M9)]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the deck's cut spacing from V6 up
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
#
# The macros draw about twice the core's power density, so M5 to M7 are twice as dense over
# them. Over V only M5 is, to leave the bus its M6 tracks where V crosses the channel.
define_pdn_grid -name rows -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} \
    -halo {0.5 0.5} -starts_with POWER -grid_over_pg_pins
strap rows M5 $::env(MACRO_GRID_M5) 0.6 0.072
strap rows M6 $::env(MACRO_GRID_M6) 0.513 0.096
strap rows M7 $::env(MACRO_GRID_M7) 1.0 0.2
add_pdn_connect -grid rows -layers {M4 M5}
add_pdn_connect -grid rows -layers {M5 M6}
add_pdn_connect -grid rows -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid rows -layers {M7 M8} -cut_pitch 0.078

define_pdn_grid -name value -voltage_domains CORE -macro -cells {fakeram_256x128} \
    -halo {0.5 0.5} -starts_with POWER -grid_over_pg_pins
strap value M5 $::env(MACRO_GRID_M5) 0.6 0.072
add_pdn_connect -grid value -layers {M4 M5}
add_pdn_connect -grid value -layers {M5 M6}

pdngen -failed_via_report $::env(REPORTS_DIR)/3_pdn_failed_vias.rpt

# Straps at the row ends beside the macros
#
# A row that ends at a macro's halo is fed only by the core straps that cross it, and the
# nearest can be 5 um in, which left clock buffers at such ends with the worst drop of the die.
# Where no strap of a net lies within ROW_END_REACH of the end, one is added on M5 along the
# whole column of ends, clear of the other straps, and a second pass of the grid generator
# drops its vias to the rails and to the M6 straps.
proc m5_boxes {block net} {
    set boxes {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

proc strap_at {boxes net x0 x1 y0 y1 reach} {
    foreach box [dict get $boxes $net] {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$box_x0 >= $x0 && $box_x1 <= $x1 && $box_y0 <= $y0 + $reach && $box_y1 >= $y1 - $reach} {
            return 1
        }
    }
    return 0
}

proc strap_fits {boxes net x0 x1 y0 y1 spacing} {
    foreach other {VDD VSS} {
        set gap [expr {$other eq $net ? 0 : $spacing}]
        foreach box [dict get $boxes $other] {
            lassign $box box_x0 box_y0 box_x1 box_y1
            if {$box_y1 > $y0 && $box_y0 < $y1 && $box_x1 + $gap > $x0 && $box_x0 - $gap < $x1} {
                return 0
            }
        }
    }
    return 1
}

set row_ends [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [$core xMin]} {
        dict lappend row_ends [list 1 [$box xMin]] [$box yMin] [$box yMax]
    }
    if {[$box xMax] < [$core xMax]} {
        dict lappend row_ends [list -1 [$box xMax]] [$box yMin] [$box yMax]
    }
}

set m5 [[ord::get_db_tech] findLayer M5]
set width [expr {round([lindex $::env(GRID_M5) 0] * $dbu)}]
set spacing [expr {round(0.072 * $dbu)}]
set reach [expr {round($::env(ROW_END_REACH) * $dbu)}]
set boxes [dict create VDD [m5_boxes $block VDD] VSS [m5_boxes $block VSS]]
set end_straps 0
dict for {end rails} $row_ends {
    lassign $end inward x_end
    set y0 [tcl::mathfunc::min {*}$rails]
    set y1 [tcl::mathfunc::max {*}$rails]
    set x_far [expr {$x_end + $inward * $reach}]
    foreach net {VDD VSS} {
        if {[strap_at $boxes $net [expr {min($x_end, $x_far)}] [expr {max($x_end, $x_far)}] $y0 $y1 $reach]} {
            continue
        }
        set placed 0
        for {set inner [expr {$x_end + $inward * $spacing}]} {abs($inner - $x_end) + $width <= $reach} \
            {incr inner [expr {$inward * $spacing / 3}]} {
            set x0 [expr {min($inner, $inner + $inward * $width)}]
            set x1 [expr {max($inner, $inner + $inward * $width)}]
            if {[strap_fits $boxes $net $x0 $x1 $y0 $y1 $spacing]} {
                odb::dbSBox_create [odb::dbSWire_create [$block findNet $net] ROUTED] $m5 $x0 $y0 $x1 $y1 STRIPE
                dict lappend boxes $net [list $x0 $y0 $x1 $y1]
                incr end_straps
                set placed 1
                break
            }
        }
        if {!$placed} {
            error "pdn: no room for a $net strap at the row ends at x [expr {double($x_end) / $dbu}] um"
        }
    }
}
puts "pdn: $end_straps straps added at row ends beside the macros"

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name row_ends -existing
add_pdn_connect -grid row_ends -layers {M2 M5}
add_pdn_connect -grid row_ends -layers {M5 M6}
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/3_pdn_$net.rpt
}
save_stage 3_pdn

# Bump sources for sign-off and for the drop analysis
#
# Sign-off takes feed points on the net's wires, so each pad becomes points every 2 um along
# the middle of each M9 strap of its net that lies under the pad. The drop analysis takes the
# pads themselves.
set tech [ord::get_db_tech]
set m9 [$tech findLayer M9]
set sources [dict create VDD {} VSS {}]
foreach bump $bumps {
    lassign $bump net x y
    set half [expr {$pad / 2.0}]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $m9 || [$box isVia]} {
                continue
            }
            set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            if {abs($middle - $x) > $half} {
                continue
            }
            set low [expr {max($y - $half, double([$box yMin]) / $dbu)}]
            set high [expr {min($y + $half, double([$box yMax]) / $dbu)}]
            for {set point $low} {$point <= $high + 1e-6} {set point [expr {$point + 2.0}]} {
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $middle $point]
            }
        }
    }
}
set toml [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $toml "# Bump pads of kvc_slice as feed points on M9, written by the power grid stage"
puts $toml "\[power\]"
foreach net {VDD VSS} {
    if {[llength [dict get $sources $net]] == 0} {
        error "pdn: no M9 strap of $net lies under a bump"
    }
    puts $toml "sources.$net = \[\n    [join [dict get $sources $net] ",\n    "]\n\]"
}
close $toml

foreach net {VDD VSS} volts [list $::env(SUPPLY_VOLTAGE) 0.0] {
    set file [open $::env(RESULTS_DIR)/bumps_$net.vsrc w]
    foreach bump $bumps {
        lassign $bump bump_net x y
        if {$bump_net eq $net} {
            puts $file [format "%.3f, %.3f, %.1f, %.3f" $x $y $pad $volts]
        }
    }
    close $file
}

# Drop analysis on the floorplan
#
# The cells are spread by a trial global placement, which is not kept. Each macro draws its
# estimate, and the cells draw the rest of the workload's power in proportion to their area.
global_placement -skip_io -density $::env(PLACE_DENSITY)
detailed_placement

# The specification's limits give the drop allowed and each macro's power
set file [open [file join $flow_dir .. signoff $::env(DESIGN_NAME).limits.toml]]
set limits [read $file]
close $file
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits -> drop_limit]} {
    error "pdn: the limits give no ir_drop_pct"
}
set macro_mw [dict create]
foreach {-> name mw} [regexp -all -line -inline {^macro_mw\.(\w+)\s*=\s*([0-9.]+)} $limits] {
    dict set macro_mw $name $mw
}

set macro_total 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_total [expr {$macro_total + [dict get $macro_mw [$master getName]]}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set cell_mw [expr {$::env(WORKLOAD_POWER_MW) - $macro_total}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set power [expr {[dict get $macro_mw [$master getName]] * 1e-3}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set power [expr {$cell_mw * 1e-3 * [$master getWidth] * [$master getHeight] / $cell_area}]
    } else {
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power -corner slow
}

set report [open $::env(REPORTS_DIR)/3_pdn_drop.rpt w]
puts $report [format "bumps %d x %d on %.0f um, pads %.0f um; macros %.1f mW, cells %.1f mW" \
    $columns $rows $pitch $pad $macro_total $cell_mw]
set worst_pct 0.0
foreach net {VDD VSS} volts [list $::env(SUPPLY_VOLTAGE) 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts -corner slow
    set voltages $::env(REPORTS_DIR)/3_pdn_$net.voltage.csv
    analyze_power_grid -net $net -corner slow -vsrc $::env(RESULTS_DIR)/bumps_$net.vsrc \
        -voltage_file $voltages

    # Worst drop over every instance pin of the net
    set file [open $voltages]
    gets $file
    set drop 0.0
    while {[gets $file line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set drop [expr {max($drop, abs($voltage - $volts))}]
    }
    close $file
    set pct [expr {100.0 * $drop / $::env(SUPPLY_VOLTAGE)}]
    set worst_pct [expr {max($worst_pct, $pct)}]
    puts $report [format "%s worst drop %.2f mV, %.2f%% of %.2f V" $net [expr {1e3 * $drop}] $pct $::env(SUPPLY_VOLTAGE)]
}
puts $report [format "limit %.2f%%: %s" $drop_limit [expr {$worst_pct <= $drop_limit ? "met" : "MISSED"}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/3_pdn_drop.rpt]
if {$worst_pct > $drop_limit} {
    error [format "pdn: the floorplan's drop of %.2f%% is over the limit of %.2f%%" $worst_pct $drop_limit]
}
