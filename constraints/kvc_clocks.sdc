# Clocks, uncertainty and derates, shared by every mode

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they carry twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
