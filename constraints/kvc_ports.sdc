# Port drive, load and budgets, by interface

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set tap_outside [at_mean_arrival tck]

# Write port
set write_inputs [get_ports {wr_valid wr_data[*] wr_slot[*] wr_kind wr_beat wr_cfg}]
set_input_delay {*}$core_outside -max $write_budget $write_inputs
set_input_delay {*}$core_outside -min 0 $write_inputs
set_output_delay {*}$core_outside -max $write_budget [get_ports wr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports wr_ready]

# Read port
set read_inputs [get_ports {rd_req_valid rd_req_slot[*] rd_req_kind rd_ready}]
set read_outputs [get_ports {rd_req_ready rd_valid rd_data[*] rd_beat}]
set_input_delay {*}$core_outside -max $read_budget $read_inputs
set_input_delay {*}$core_outside -min 0 $read_inputs
set_output_delay {*}$core_outside -max $read_budget $read_outputs
set_output_delay {*}$core_outside -min 0 $read_outputs

# Pass-through bus
set pass_inputs [get_ports {pt_in_valid pt_in_data[*]}]
set pass_outputs [get_ports {pt_out_valid pt_out_data[*]}]
set_input_delay {*}$core_outside -max $pass_budget $pass_inputs
set_input_delay {*}$core_outside -min 0 $pass_inputs
set_output_delay {*}$core_outside -max $pass_budget $pass_outputs
set_output_delay {*}$core_outside -min 0 $pass_outputs

# TAP pins. TDO and its enable change on the falling edge of TCK, so they are timed against that edge.
set_input_delay {*}$tap_outside -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -clock_fall -max $tap_budget [get_ports {tdo tdo_en}]
set_output_delay {*}$tap_outside -clock_fall -min 0 [get_ports {tdo tdo_en}]
