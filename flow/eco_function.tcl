# Functional ECO of release 1.4 on the routed layout of release 1.3
#
# The changed cones come from the patched RTL's netlist through flow/eco_patch.py (ECO_PATCH).
# Every cell of 1.3 that the patch does not remove keeps its place: old cells are locked around
# the legalizer, so only new cells move, and repairs may not touch old cells. Only the nets
# whose pins changed are routed again.

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir backend_setup.tcl]
foreach name {ECO_START_DEF ECO_PATCH ECO_SPARES} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "eco_function: $name is not set or names no file"
    }
}
load_design $::env(ECO_START_DEF)
load_test_modes
reload_constraints
if {[keep_port_buffers] > 0} {
    error "eco_function: the start layout has a port without its buffer"
}
routing_layers
source [file join $flow_dir eco_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Names from a netlist, as the DEF stored them
proc db_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "eco_function: no [string tolower $kind] $name in the layout"
}

proc is_kept_master {master} {
    expr {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC_)} [$master getName]]}
}

# Start figures, on the wires as routed
extracted_timing 5_4_eco_start
set start_slack {}
foreach scene [get_scenes] {
    set scene [get_name $scene]
    dict set start_slack $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
stage_summary 5_4_eco_start "release 1.3 as rebuilt, before the functional ECO"
foreach inst [$block getInsts] {
    set is_old([$inst getName]) 1
}

# Fill goes back in the finish stage
remove_fillers
set before [net_signatures]
global_route -start_incremental

# Cells and nets of the patch
source $::env(ECO_PATCH)
set added {}
foreach {name master_name pins} $eco_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_function: no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            if {![string match eco_* $net_name]} {
                set net [db_object Net $net_name]
            } else {
                set net [odb::dbNet_create $block $net_name]
            }
        }
        [$inst findITerm $pin] connect $net
    }
    lappend added $inst
}

# Endpoints move to the new nets
set emptied {}
foreach {inst_name pin old_name new_name} $eco_endpoints {
    set term [[db_object Inst $inst_name] findITerm $pin]
    set old_net [$term getNet]
    if {$old_net eq "NULL" || [$old_net getName] ne [[db_object Net $old_name] getName]} {
        error "eco_function: $inst_name/$pin is not on $old_name"
    }
    $term disconnect
    $term connect [db_object Net $new_name]
    lappend emptied $old_net
}

# Macro enables held low in scan shift
#
# The new netlist merges the AND with the scan enable into each row's enable logic, so a copied
# cone drove the enables of seven macros from one gate, up to 200 um away (-386 ps at SS in the
# first trial). The same function is put at each macro instead: its ce_in and we_in each get an
# AND2 of their own 1.3 net and the inverse of the scan enable that the macro's own clock gate
# takes at its test enable pin. The sign-off's equivalence check holds the layout to the new
# netlist, and the scan shift simulation checks the macros in shift.
setting ECO_MACRO_PINS {ce_in we_in}
setting ECO_PIN_GATE   AND2x2_ASAP7_75t_R
setting ECO_PIN_INVERT INVx1_ASAP7_75t_R
set gate_master [[ord::get_db] findMaster $::env(ECO_PIN_GATE)]
set invert_master [[ord::get_db] findMaster $::env(ECO_PIN_INVERT)]
set gated_macros 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set clock_gate ""
    foreach term [[[$macro findITerm clk] getNet] getITerms] {
        if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
            set clock_gate [$term getInst]
        }
    }
    if {$clock_gate eq ""} {
        error "eco_function: no clock gate drives [$macro getName]/clk"
    }
    set scan_enable [[$clock_gate findITerm SE] getNet]
    set name eco_[string map {. _} [$macro getName]]
    set invert [odb::dbInst_create $block $invert_master ${name}_shift_invert]
    set shift_n [odb::dbNet_create $block ${name}_shift_n]
    [$invert findITerm A] connect $scan_enable
    [$invert findITerm Y] connect $shift_n
    lappend added $invert
    foreach pin $::env(ECO_MACRO_PINS) {
        set term [$macro findITerm $pin]
        set old_net [$term getNet]
        set gate [odb::dbInst_create $block $gate_master ${name}_${pin}_gate]
        set gated [odb::dbNet_create $block ${name}_$pin]
        [$gate findITerm A] connect $old_net
        [$gate findITerm B] connect $shift_n
        [$gate findITerm Y] connect $gated
        $term disconnect
        $term connect $gated
        lappend added $gate
    }
    incr gated_macros
}
if {$gated_macros != 11} {
    error "eco_function: $gated_macros macros gated, 11 expected"
}

# Gates left without loads go, back to the registers and ports
set removed {}
set work [lmap net $emptied {$net getName}]
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL"} {
        continue
    }
    set loads 0
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr loads
        } elseif {[$term isOutputSignal]} {
            lappend drivers $term
        }
    }
    if {$loads || [llength [$net getBTerms]] || [llength $drivers] != 1} {
        continue
    }
    set inst [[lindex $drivers 0] getInst]
    set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? 1 : [continue]}}]
    if {[is_kept_master [$inst getMaster]] || [llength $outputs] != 1} {
        continue
    }
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend work [[$term getNet] getName]
        }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Each old net that the patch loads gets a buffer of its own by its driver, which takes every new
# load, so that an old driver sees one small pin more and its old paths keep their timing.
setting ECO_ISOLATION_BUFFER BUFx2_ASAP7_75t_R
set buffer_master [[ord::get_db] findMaster $::env(ECO_ISOLATION_BUFFER)]
set isolated 0
set isolated_nets {}
foreach {new_net old_name where} $eco_anchors {
    if {[dict exists $isolated_nets $old_name]} {
        continue
    }
    dict set isolated_nets $old_name 1
    set net [db_object Net $old_name]
    set new_loads [lmap term [$net getITerms] {expr {[info exists is_old([[$term getInst] getName])] ? [continue] : $term}}]
    set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    if {[llength $new_loads] == 0} {
        continue
    }
    set name eco_isolation_[incr isolated]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach term $new_loads {
        $term disconnect
        $term connect $output
    }
    if {[llength $drivers] == 1} {
        set place [[[lindex $drivers 0] getInst] getLocation]
    } else {
        set place [[[lindex [$net getITerms] 0] getInst] getLocation]
    }
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    lappend added $buffer
}
foreach inst $added {
    set is_patch([$inst getName]) 1
}

# New cells start at the mean place of the cells that drive them, then the legalizer finds them
# rows. A new gate stands by its inputs and drives the long wire itself, because an old driver
# that now also feeds a distant gate is held by dont_touch and can't be sized up.
proc connected_places {inst placed side} {
    set points {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} {
            continue
        }
        if {($side eq "input" && ![$term isInputSignal]) || ($side eq "output" && ![$term isOutputSignal])} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$side eq "input" && ![$other isOutputSignal]} {
                continue
            }
            if {$side eq "output" && [$other isOutputSignal]} {
                continue
            }
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} {
                continue
            }
            if {[[$neighbour getMaster] isBlock]} {
                set box [$other getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            } else {
                lappend points [dict get $placed [$neighbour getName]]
            }
        }
    }
    return $points
}

set placed {}
foreach inst [$block getInsts] {
    if {[info exists is_old([$inst getName])]} {
        dict set placed [$inst getName] [$inst getLocation]
    }
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set placed [$inst getName] [$inst getLocation]
            continue
        }
        set points [connected_places $inst $placed input]
        if {[string match eco_u_store_*_shift_invert [$inst getName]] || [string match eco_u_store_*_u_macro_*_in_gate [$inst getName]]} {
            set points [connected_places $inst $placed output]
        }
        if {[llength $points] == 0} {
            set points [connected_places $inst $placed any]
        }
        if {[llength $points] == 0} {
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
        dict set placed [$inst getName] [list $x $y]
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed [$inst getName] [$inst getLocation]
        continue
    }
    if {![dict exists $placed [$inst getName]]} {
        error "eco_function: [$inst getName] connects to nothing placed"
    }
    $inst setLocation {*}[dict get $placed [$inst getName]]
    $inst setPlacementStatus PLACED
}

# Spare cells
foreach inst $added {
    set is_patch([$inst getName]) 1
}
source $::env(ECO_SPARES)
set spares [lmap inst [$block getInsts] {
    expr {[info exists is_old([$inst getName])] || [info exists is_patch([$inst getName])] ? [continue] : $inst}
}]

# Legalize the new cells alone: every old cell is locked, then placed again as it was
proc place_new_cells {} {
    upvar is_old is_old
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[info exists is_old([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

place_new_cells
check_placement -verbose
global_connect

# Route the nets whose pins changed or moved, and no other
proc reroute_changed {before} {
    set block [ord::get_db_block]
    set touched 0
    dict for {name terms} [net_signatures] {
        if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr touched
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)
    return $touched
}

set rerouted [reroute_changed $before]
puts "eco_function: [llength $added] cells added, [llength $removed] removed, [llength $spares] spares, $rerouted nets rerouted, [detailed_route_num_drvs] router violations"
extracted_timing 5_4_eco_patched
stage_summary 5_4_eco_patched "patched and routed"

# Repair where the patch made a scene worse than the ECO's aim and than the start. Old cells are
# held with dont_touch, so a repair sizes or buffers the new logic alone, and only the side that
# got worse is repaired.
proc worse_sides {start_slack} {
    set sides {}
    foreach scene [get_scenes] {
        set scene [get_name $scene]
        lassign [dict get $start_slack $scene] setup hold
        if {[worst_slack -max -scene $scene] < min($::env(ECO_SETUP_TARGET), $setup) - 0.5} {
            lappend sides setup
        }
        if {[worst_slack -min -scene $scene] < min($::env(ECO_HOLD_TARGET), $hold) - 0.5} {
            lappend sides hold
        }
    }
    lsort -unique $sides
}

setting ECO_FUNCTION_ROUNDS 2
set rounds 0
while {[llength [set sides [worse_sides $start_slack]]] && $rounds < $::env(ECO_FUNCTION_ROUNDS)} {
    incr rounds
    set held [lmap inst [$block getInsts] {expr {[info exists is_old([$inst getName])] && ![$inst isDoNotTouch] ? $inst : [continue]}}]
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    set before [net_signatures]
    global_route -start_incremental
    if {"setup" in $sides} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_TARGET)
    }
    if {"hold" in $sides} {
        repair_hold [expr {$::env(ECO_HOLD_TARGET) + 1}]
    }
    place_new_cells
    global_connect
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    set touched [reroute_changed $before]
    puts "eco_function: repair round $rounds of $sides rerouted $touched nets, [detailed_route_num_drvs] router violations left"
    extracted_timing 5_4_eco_patched
}

# Threshold voltage back up, to pay for the spares' and the patch's leakage. The floor is the
# ECO's aim, or the start's worst setup where that is less, so the passes give back nothing that
# 1.3 had.
set floor [tcl::mathfunc::min $::env(ECO_SETUP_TARGET) {*}[lmap {scene slacks} $start_slack {lindex $slacks 0}]]
# Registers and lockup latches keep their masters, so that the chain description, which names
# each scan cell's master, stays 1.3's line for line.
set held_registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_registers $inst
    }
}
set recovered [recover_vt SL L $floor]
set recovered_lvt [recover_vt L R $floor]
foreach inst $held_registers {
    $inst setDoNotTouch 0
}

# Record of the change
set report [open $::env(REPORTS_DIR)/eco_function_cells.rpt w]
foreach inst $added {
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $spares {
    puts $report "spare [$inst getName] [[$inst getMaster] getName]"
}
foreach cell $removed {
    puts $report "removed [join $cell]"
}
close $report

set violations [detailed_route_num_drvs]
save_stage 5_4_eco
stage_summary 5_4_eco "functional ECO" [list "cells added [llength $added], removed [llength $removed], spares [llength $spares],\
    rerouted $rerouted, repair rounds $rounds, router violations $violations, cells from SLVT to LVT $recovered, from LVT to RVT $recovered_lvt"]
if {$violations > 0} {
    error "eco_function: $violations router violations left"
}
if {[llength [set sides [worse_sides $start_slack]]]} {
    error "eco_function: $sides worse than the start and the ECO's aim, see 5_4_eco.rpt"
}
