# Functional mode: traffic, configuration and TAP access

set clk_period 1000
set tck_period 20000
source [file join [file dirname [info script]] kvc_clocks.sdc]

# Scan and test muxes held in their functional state
set_case_analysis 0 [get_ports test_mode]
# Scan shift off
set_case_analysis 0 [get_ports scan_en]

set write_budget 400
set read_budget 450
set pass_budget 500
set tap_budget 10000
source [file join [file dirname [info script]] kvc_ports.sdc]
source [file join [file dirname [info script]] kvc_scan_idle.sdc]

source [file join [file dirname [info script]] kvc_resets.sdc]
source [file join [file dirname [info script]] kvc_crossings.sdc]
