# Pins of kvc_slice, each interface on its own edge

set die [[ord::get_db_block] getDieArea]
set die_width [expr {double([$die xMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
lassign [pass_channel] channel_ly channel_uy

set test_pins [get_ports {tck trst_n tms tdi tdo tdo_en test_mode scan_en scan_in[*] scan_out[*]}]
set south_pins [get_ports {clk rst_n wr_*}]
set north_pins [get_ports {rd_*}]
set west_pins [get_ports {pt_in_*}]
set east_pins [get_ports {pt_out_*}]

set signal_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
set sided [expr {[llength $test_pins] + [llength $south_pins] + [llength $north_pins] +
                 [llength $west_pins] + [llength $east_pins]}]
if {$sided != $signal_ports} {
    error "pins: $sided of $signal_ports ports have a side"
}

set_io_pin_constraint -pin_names $test_pins -region bottom:0-$::env(TEST_PIN_SPAN)
set_io_pin_constraint -pin_names $south_pins -region bottom:$::env(TEST_PIN_SPAN)-$die_width
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $west_pins -region left:$channel_ly-$channel_uy
set_io_pin_constraint -pin_names $east_pins -region right:$channel_ly-$channel_uy

# The bus needs 257 M6 tracks within the channel, so pins may sit on neighbouring tracks
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
    -min_distance 1 -min_distance_in_tracks
