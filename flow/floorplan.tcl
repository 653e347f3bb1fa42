# Floorplan of kvc_slice

source [file join [file dirname [info script]] setup.tcl]
load_design $::env(SYNTH_NETLIST_FILES)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

proc macro_size {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Area of a cell once its flop is swapped for the scan twin (DFFHQN to SDFH, DFFLQN to SDFL)
proc scan_area_um2 {master} {
    if {[regsub {^DFF([HL])Q?N?(x[0-9]+_)} [$master getName] {SDF\1\2} twin_name]} {
        set twin [[ord::get_db] findMaster $twin_name]
        if {$twin ne "NULL"} {
            return [area_um2 $twin]
        }
    }
    area_um2 $master
}

# Cell area as the layout will carry it, since the scan swap comes after this stage
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
    } else {
        set cell_area [expr {$cell_area + [area_um2 $master]}]
        set scan_area [expr {$scan_area + [scan_area_um2 $master]}]
    }
}
set port_count 0
foreach bterm [$block getBTerms] {
    incr port_count [expr {[$bterm getSigType] ni {POWER GROUND}}]
}
set port_area [expr {$port_count * [area_um2 [$db findMaster $::env(PORT_BUFFER_CELL)]]}]
set final_area [expr {($scan_area + $port_area) * (1.0 + $::env(GROWTH_ALLOWANCE))}]

# Core size
#
# The outline was set at RTL freeze from the area below, CORE_UTILIZATION and CORE_ASPECT_RATIO,
# and every release since keeps it, so a new layout is a drop-in for the last. The taps' share is
# estimated for the report: one tap per TAP_DISTANCE and row, with one at each end of each piece
# that the macros leave.
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [area_um2 $tap_master]
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set rows [expr {int(round($core_height / $row_height))}]
set sites [expr {int(round($core_width / $site_width))}]
if {abs($rows * $row_height - $core_height) > 1e-6 || abs($sites * $site_width - $core_width) > 1e-6} {
    error "floorplan: the core of $core_width x $core_height um is not a whole number of rows and sites"
}
set tap_estimate [expr {$rows * ($core_width / $::env(TAP_DISTANCE) + 2) * $tap_area}]

set margin $::env(CORE_MARGIN)
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macros
#
# Every fakeram has its pins on one edge. Pairs face each other across a channel that holds
# their collars and capture flops (R180 faces east, MX faces west). Both orientations also turn
# the macro upside down, so the write pins (address, enables, write data) face south towards
# the write pipeline and the read data faces north. Backs abut.
set macros [macro_roles]
set macro_count 0
foreach inst [$block getInsts] {
    incr macro_count [[$inst getMaster] isBlock]
}
if {[dict size $macros] != 11 || $macro_count != 11} {
    error "floorplan: found $macro_count macros, [dict size $macros] of them by name, expected 11"
}

# Lower row west to east (write side), then V standing across both rows at the east end
set lower_row {u_dense_0 R180 u_dense_1 MX u_dense_2 R180 u_dense_3 MX u_scale R180 u_index MX u_value R180}
set upper_row {u_dense_4 R180 u_dense_5 MX u_dense_6 R180 u_dense_7 MX}

set row_span 0.0
set previous ""
foreach {key orient} $lower_row {
    if {$previous eq "R180" && $orient eq "MX"} {
        set row_span [expr {$row_span + $::env(MACRO_CHANNEL)}]
    }
    set row_span [expr {$row_span + [lindex [macro_size [dict get $macros $key]] 0]}]
    set previous $orient
}

set row_height_macro [lindex [macro_size [dict get $macros u_dense_0]] 1]
set stack_height [expr {2 * $row_height_macro + $::env(PASS_CHANNEL)}]
set row_x [expr {$core_lx + ($core_width - $row_span) / 2.0}]
set lower_y [expr {$core_ly + ($core_height - $stack_height) / 2.0}]
set upper_y [expr {$lower_y + $row_height_macro + $::env(PASS_CHANNEL)}]
set channel_middle [expr {$lower_y + $row_height_macro + $::env(PASS_CHANNEL) / 2.0}]

foreach {row y} [list $lower_row $lower_y $upper_row $upper_y] {
    set x $row_x
    set previous ""
    foreach {key orient} $row {
        set inst [dict get $macros $key]
        lassign [macro_size $inst] width height
        if {$previous eq "R180" && $orient eq "MX"} {
            set x [expr {$x + $::env(MACRO_CHANNEL)}]
        }
        # V is twice as tall as a row, so it is centred on the channel
        set place_y [expr {$height > $row_height_macro ? $channel_middle - $height / 2.0 : $y}]
        place_macro -macro_name [$inst getName] -location [list $x $place_y] -orientation $orient
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width}]
        set previous $orient
    }
}

# Collar fences
#
# Each macro's collar registers, the read capture flops among them, stand in the half of the
# pin channel next to its pins. V faces east, where it has a channel of its own.
set half_channel [expr {$::env(MACRO_CHANNEL) / 2.0}]
dict for {key inst} $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set lx [expr {double([$box xMin]) / $dbu - $half_channel}]
    } else {
        set lx [expr {double([$box xMax]) / $dbu}]
    }
    set region [odb::dbRegion_create $block collar_$key]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {int(round($lx * $dbu))}] [$box yMin] \
        [expr {int(round(($lx + $half_channel) * $dbu))}] [$box yMax]
}

# Keep-outs round the macros
set halo_x [expr {int(round($::env(MACRO_ROWS_HALO_X) * $dbu))}]
set halo_y [expr {int(round($::env(MACRO_ROWS_HALO_Y) * $dbu))}]
dict for {key inst} $macros {
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}

# Pass-through channel
#
# The rows between the macro rows are cut away, so the channel takes neither cells nor taps
# and keeps its M6 tracks for the bus. The bus flops stand in two fences at the die's edges,
# by their pins: the west stage takes the input pins' flops, the east stage the flops that
# drive the output pins.
lassign [pass_channel] channel_ly channel_uy
set cut_lx [expr {int(round(($row_x - $::env(MACRO_ROWS_HALO_X)) * $dbu))}]
set cut_ux [[[dict get $macros u_value] getBBox] xMin]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $channel_ly * $dbu || [$box yMin] >= $channel_uy * $dbu} {
        continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($cut_lx - $x0) / $step}]
    set east_start [expr {$x0 + (($cut_ux - $x0 + $step - 1) / $step) * $step}]
    set east_sites [expr {($x1 - $east_start) / $step}]
    odb::dbRow_create $block ${name}_west $row_site $x0 $y $orient HORIZONTAL $west_sites $step
    odb::dbRow_create $block ${name}_east $row_site $east_start $y $orient HORIZONTAL $east_sites $step
}

set stage_width $::env(PASS_STAGE_WIDTH)
foreach {name lx ux} [list pass_west $core_lx [expr {$core_lx + $stage_width}] \
                           pass_east [expr {$core_ux - $stage_width}] $core_ux] {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {int(round($lx * $dbu))}] [expr {int(round($channel_ly * $dbu))}] \
        [expr {int(round($ux * $dbu))}] [expr {int(round($channel_uy * $dbu))}]
}

# Test corner
#
# The TAP, its bridge and the BIST controller stand in the south-west corner by the test pins.
# Their fence is sized for their registers at half density, and their gates follow by wire.
set test_area 0.0
foreach inst [$block getInsts] {
    if {[is_test_logic $inst]} {
        set test_area [expr {$test_area + [scan_area_um2 [$inst getMaster]]}]
    }
}
set test_side [expr {ceil(sqrt(2.0 * $test_area) / $row_height) * $row_height}]
set region [odb::dbRegion_create $block test_corner]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {int(round($core_lx * $dbu))}] [expr {int(round($core_ly * $dbu))}] \
    [expr {int(round(($core_lx + $test_side) * $dbu))}] [expr {int(round(($core_ly + $test_side) * $dbu))}]
fence_members

# Pins
source [file join $flow_dir pins.tcl]

# Taps, also in the short rows of the pin channels
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Outline report
set tap_total 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
        set tap_total [expr {$tap_total + $tap_area}]
    }
}
set core_total [expr {$core_width * $core_height}]
set report [open $::env(REPORTS_DIR)/1_floorplan.rpt w]
foreach line [list \
        [format "core                 %.3f x %.3f um (%.1f um2), width over height %.3f" $core_width $core_height $core_total [expr {$core_width / $core_height}]] \
        [format "cells in netlist     %.1f um2" $cell_area] \
        [format "scan twins           +%.1f um2" [expr {$scan_area - $cell_area}]] \
        [format "port buffers         %d, +%.1f um2" $port_count $port_area] \
        [format "allowance            %.0f%% of %.1f um2, +%.1f um2" [expr {100 * $::env(GROWTH_ALLOWANCE)}] \
             [expr {$scan_area + $port_area}] [expr {$final_area - $scan_area - $port_area}]] \
        [format "taps                 %.1f um2 (estimated %.1f)" $tap_total $tap_estimate] \
        [format "macros               %.1f um2" $macro_area] \
        [format "utilization now      %.2f%%" [expr {100 * ($cell_area + $tap_total + $macro_area) / $core_total}]] \
        [format "utilization planned  %.2f%%" [expr {100 * ($final_area + $tap_total + $macro_area) / $core_total}]] \
        [format "pass channel         y %.2f to %.2f um" $channel_ly $channel_uy]] {
    puts $line
    puts $report $line
}
close $report

save_stage 1_floorplan
