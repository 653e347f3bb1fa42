# Clock tree of kvc_slice, with the SRAMs on the register tree, and timing repair after it

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir backend_setup.tcl]
load_design $::env(RESULTS_DIR)/4_3_place.def
load_test_modes
set port_buffers [keep_port_buffers]
detailed_placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]

# The platform's clock wire (51 ohm/um) is the worst of the lower layers, while the tree is
# routed on M5 and above (19 ohm/um), so the tree is planned and timed with M5's values.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM clock gates off the tree
#
# The tree builder gives macros a tree of their own, clocked well before the registers that
# write and read them. Each SRAM's clock gate is taken off here, moved next to the SRAM's clock
# pin, and hung on the register tree below. The RTL's gate is the kit's smallest, which takes
# some 180 ps at SS to drive an SRAM's clock pin, so it becomes SRAM_CLOCK_GATE.
setting SRAM_CLOCK_GATE ICGx5_ASAP7_75t_L
set sram_gate_master [$db findMaster $::env(SRAM_CLOCK_GATE)]
dict for {key inst} [macro_roles] {
    set gate [macro_clock_gate $inst]
    [$gate findITerm CLK] disconnect
    set box [[$inst findITerm clk] getBBox]
    set macro_box [$inst getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax]} {
        set gate_x [expr {[$macro_box xMin] - [[$gate getMaster] getWidth] - 3 * $dbu_per_um}]
    } else {
        set gate_x [expr {[$macro_box xMax] + 3 * $dbu_per_um}]
    }
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED
    $gate swapMaster $sram_gate_master
}
detailed_placement

# Spare cells for metal-only changes, placed before the tree so that every later stage works
# around them
source [file join $flow_dir eco_spares.tcl]

# Input registers ahead of the mean
#
# An input's hold check sets the earliest arrival at the reference register against the latest
# at the capturing one, so the derates alone cost about 25 ps on every input path. The registers
# that capture inputs are built INPUT_REGISTER_LEAD early, which saves most of the hold cells
# that the 1,300 inputs would take. With the tree's own spread on top, a lead of 30 ps put them
# 47 ps from the mean arrival, against a window of 50, so the lead is 12 and hold cells behind
# the port buffers make up the rest.
setting INPUT_REGISTER_LEAD 12
set input_clock_pins {}
foreach port [get_ports $::env(PORT_PATTERNS) -filter "direction == input"] {
    foreach end [get_fanout -from $port -endpoints_only] {
        set cell [get_cells -of_objects $end]
        if {$cell ne "" && ![is_macro_cell $cell]} {
            lappend input_clock_pins {*}[get_pins -of_objects $cell -filter "is_clock"]
        }
    }
}
set input_clock_pins [lsort -unique $input_clock_pins]
set_clock_latency -$::env(INPUT_REGISTER_LEAD) $input_clock_pins

# Register tree, of LVT buffers for a short insertion delay
setting CTS_BUFFERS          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
setting CTS_ROOT_BUFFER      BUFx16f_ASAP7_75t_L
setting CTS_CLUSTER_SIZE     24
setting CTS_CLUSTER_DIAMETER 40
setting CTS_ARGS             {}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) {*}$::env(CTS_ARGS)
unset_clock_latency $input_clock_pins

# The ungated chain of clock nets above a register clock pin, the register's own net first; empty
# where a clock gate stands on the way
proc clock_ancestors {term} {
    set chain {}
    set net [$term getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        lappend chain $net
        if {[llength [$net getBTerms]]} {
            return $chain
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return {}
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return {}
}

proc clock_arrival {inst pin} {
    get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

# A branch of buffers from a net of the tree to an SRAM's clock gate, one buffer for each
# SRAM_CLOCK_REACH of the way, the last at the gate; any earlier branch of that SRAM goes first.
# A branch drives one gate's clock pin, so small buffers serve.
setting SRAM_CLOCK_BUFFER BUFx4_ASAP7_75t_L
setting SRAM_CLOCK_REACH  40

proc sram_branch {key sram parent {extra 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pin [[macro_clock_gate $sram] findITerm CLK]
    $pin disconnect
    foreach inst [$block getInsts] {
        if {[string match sram_clock_buffer_${key}_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach net [$block getNets] {
        if {[string match sram_clock_${key}_* [$net getName]]} {
            odb::dbNet_destroy $net
        }
    }

    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [[[$parent getFirstOutput] getInst] getLocation] driver_x driver_y
    set way [expr {double(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / $dbu}]
    set count [expr {max(1, int(ceil($way / $::env(SRAM_CLOCK_REACH)))) + $extra}]

    set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
    set input $parent
    for {set step 1} {$step <= $count} {incr step} {
        set buffer [odb::dbInst_create $block $master sram_clock_buffer_${key}_$step]
        set net [odb::dbNet_create $block sram_clock_${key}_$step]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {$driver_x + ($pin_x - $driver_x) * $step / $count}] \
            [expr {$driver_y + ($pin_y - $driver_y) * $step / $count}]
        $buffer setPlacementStatus PLACED
        set input $net
    }
    $pin connect $input
    return $count
}

# SRAMs on the register tree
#
# Each SRAM is hung on the tree above its collar registers, at the lowest level that clocks it
# SRAM_CLOCK_LEAD before the earliest register that writes it, because the macros want 50 ps of
# hold on every input. Reads lose nothing by it, as the capture registers come later still.
setting SRAM_CLOCK_LEAD 20
setting SRAM_CLOCK_EXTRA_BUFFERS 8
set sram_report {}
dict for {key sram} [macro_roles] {
    set chain {}
    foreach member [[$block findGroup collar_$key] getInsts] {
        set term [$member findITerm CLK]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            set chain [clock_ancestors $term]
            if {[llength $chain]} {
                break
            }
        }
    }
    if {![llength $chain]} {
        error "cts: no ungated branch of the tree clocks a collar register of $key"
    }

    set writers {}
    foreach start [get_fanin -to [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"] -startpoints_only] {
        if {[get_property $start is_clock]} {
            set arrival [get_property $start arrival_max_rise]
            if {$arrival > -1e6} {
                lappend writers $arrival
            }
        }
    }
    if {![llength $writers]} {
        error "cts: no register writes $key"
    }
    set target [expr {[tcl::mathfunc::min {*}$writers] - $::env(SRAM_CLOCK_LEAD)}]

    set source ""
    foreach parent [lrange $chain 1 end] {
        if {[$parent getFirstOutput] eq "NULL"} {
            break
        }
        set buffers [sram_branch $key $sram $parent]
        set source [$parent getName]
        estimate_parasitics -placement
        set arrival [clock_arrival $sram clk]
        if {$arrival <= $target} {
            break
        }
    }
    if {$source eq ""} {
        error "cts: the collar registers of $key hang on the clock port itself"
    }

    # A level of the tree is some 40 ps, so buffers are added to the branch, one at a time,
    # while the SRAM is still clocked SRAM_CLOCK_LEAD before its writers.
    set extra 0
    while {$arrival <= $target && $extra < $::env(SRAM_CLOCK_EXTRA_BUFFERS)} {
        incr extra
        set buffers [sram_branch $key $sram [$block findNet $source] $extra]
        estimate_parasitics -placement
        set arrival [clock_arrival $sram clk]
    }
    if {$arrival > $target} {
        if {$extra == 0} {
            error "cts: $key is clocked at $arrival ps even from $source, later than $target ps"
        }
        incr extra -1
        set buffers [sram_branch $key $sram [$block findNet $source] $extra]
        estimate_parasitics -placement
        set arrival [clock_arrival $sram clk]
    }
    lappend sram_report [format "%-10s clocked at %.1f ps, %.1f ps before its earliest writer, through %d buffers from %s" \
        $key $arrival [expr {$target + $::env(SRAM_CLOCK_LEAD) - $arrival}] $buffers $source]
}
global_connect
detailed_placement

# Port budgets from the tree
reload_constraints
estimate_parasitics -placement
stage_summary 5_1_cts_tree "clock tree, before repair" $sram_report

# Repair, setup first at the slow corner of every mode, then hold at the fast one
repair_limits
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
stage_summary 5_1_cts "clock tree and repair" [concat $sram_report [list "port buffers put back $port_buffers"]]
save_stage 5_1_cts
