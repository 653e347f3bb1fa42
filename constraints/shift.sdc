# Scan shift at 100 MHz, with TCK in phase with the core clock

set clk_period 10000
set tck_period 10000
source [file join [file dirname [info script]] kvc_clocks.sdc]

# Test muxes in their test state
set_case_analysis 1 [get_ports test_mode]
# Scan shift on
set_case_analysis 1 [get_ports scan_en]

set write_budget 3000
set read_budget 3000
set pass_budget 3000
set tap_budget 3000
source [file join [file dirname [info script]] kvc_ports.sdc]

# Scan chains
set_input_delay {*}$core_outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

source [file join [file dirname [info script]] kvc_resets.sdc]
