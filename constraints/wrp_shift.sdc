# Helsingor-WRP scan shift mode (ps, fF)

# Scan clock, selected at the core, fab and reg roots
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Select scan_clk at every root and shift the chains
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation; the SRAMs have only a typical view, so they get 10%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_64x256}]

# Every port, 50% of scan_clk from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_ref [at_mean_arrival scan_clk]
set inputs [get_ports * -filter "direction == input"]
set inputs [lsearch -all -inline -not -exact $inputs [get_ports scan_clk]]
set_input_delay {*}$scan_ref -max 5000 $inputs
set_input_delay {*}$scan_ref -min 0 $inputs
set_output_delay {*}$scan_ref -max 5000 [all_outputs]
set_output_delay {*}$scan_ref -min 0 [all_outputs]
