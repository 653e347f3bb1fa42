# kvc_slice layout settings, by stage. A value already in the environment wins.

proc setting {name value} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}

setting DESIGN_NAME          kvc_slice
setting PLATFORM             asap7
setting NUM_CORES            8
setting ASAP7_USE_VT         {RVT LVT SLVT}
setting PLACE_SITE           asap7sc7p5t
setting MIN_ROUTING_LAYER    M2
setting MAX_ROUTING_LAYER    M7
setting DONT_USE_CELLS       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/$::env(PLATFORM)
}

# Floorplan
#
# The core was sized at RTL freeze so that the final layout fills CORE_UTILIZATION percent of it,
# counted as sign-off counts it: cells, taps and macros over the core. The netlist's cell area is
# taken with every flop swapped for its scan twin, a buffer on every signal port, and
# GROWTH_ALLOWANCE for the clock tree, hold buffers (mostly at the SRAM inputs) and timing repair.
# That gave the outline that every release keeps, 4,456 sites by 557 rows.
setting CORE_UTILIZATION     53
setting CORE_ASPECT_RATIO    0.625
setting CORE_WIDTH           240.624
setting CORE_HEIGHT          150.39
setting CORE_MARGIN          2.16
setting GROWTH_ALLOWANCE     0.12
setting MACRO_ROWS_HALO_X    2.0
setting MACRO_ROWS_HALO_Y    2.0
setting MACRO_CHANNEL        12.0
setting PASS_CHANNEL         22.0
setting PASS_STAGE_WIDTH     9.0
setting TEST_PIN_SPAN        40.0
setting TAP_CELL_NAME        TAPCELL_ASAP7_75t_R
setting TAP_DISTANCE         25
setting PORT_BUFFER_CELL     BUFx2_ASAP7_75t_R

# Power grid
#
# Straps are given as {width pitch} in microns. M5 to M7 are tightened over the macros by
# macro grids. M8 and M9 carry nothing but power, and their straps are aligned with the bumps.
# The drop analysis runs at the typical corner's supply, as sign-off's does, with the
# estimated power of the peak workload.
setting BUMP_PITCH           50.0
setting BUMP_PAD             16.0
setting SUPPLY_VOLTAGE       0.70
setting WORKLOAD_POWER_MW    80.0
setting GRID_M5              {0.12 5.4}
setting GRID_M6              {0.288 5.4}
setting GRID_M7              {0.544 10.8}
setting GRID_M8              {1.5 5.0}
setting GRID_M9              {1.5 5.0}
setting MACRO_GRID_M5        {0.12 1.8}
setting MACRO_GRID_M6        {0.288 2.7}
setting MACRO_GRID_M7        {0.544 5.4}
setting ROW_END_REACH        1.5

# Scan, stitched after the first global placement
setting SCAN_CHAIN_COUNT     16
setting SCAN_BALANCE_PCT     2.0

# Placement
setting PLACE_DENSITY        0.62
setting GPL_ROUTABILITY_DRIVEN 1
setting PLACE_SLACK_TARGET   -50
