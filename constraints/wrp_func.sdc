# Helsingor-WRP functional mode (ps, fF)

# Core clock
create_clock -name core_clk -period 841.7 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Lane clocks, forwarded from the link dividers
create_generated_clock -name lnk_clk0 -source [get_ports core_clk] -divide_by 2 [get_ports lnk_clk0]
create_generated_clock -name lnk_clk1 -source [get_ports core_clk] -divide_by 2 [get_ports lnk_clk1]
create_generated_clock -name lnk_clk2 -source [get_ports core_clk] -divide_by 2 [get_ports lnk_clk2]
set_clock_uncertainty -setup 25 [get_clocks {lnk_clk0 lnk_clk1 lnk_clk2}]
set_clock_uncertainty -hold 8 [get_clocks {lnk_clk0 lnk_clk1 lnk_clk2}]

# Fabric clock
create_clock -name fab_clk -period 1250 [get_ports fab_clk]
set_clock_uncertainty -setup 37.5 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Register port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Hold scan off, so the clock muxes pass the functional clocks and the scan flops take D
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set fab_ref [at_mean_arrival fab_clk]
set reg_ref [at_mean_arrival reg_clk]

# AXI4 read master, 45% of fab_clk
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_arid axi_araddr[*] axi_arlen[*] axi_rready}]
set_input_delay {*}$fab_ref -max 562.5 $axi_inputs
set_input_delay {*}$fab_ref -min 0 $axi_inputs
set_output_delay {*}$fab_ref -max 562.5 $axi_outputs
set_output_delay {*}$fab_ref -min 0 $axi_outputs

# Pose and pupil stream, 40% of fab_clk
set pose_inputs [get_ports {pose_valid pose_data[*]}]
set pose_outputs [get_ports pose_ready]
set_input_delay {*}$fab_ref -max 500 $pose_inputs
set_input_delay {*}$fab_ref -min 0 $pose_inputs
set_output_delay {*}$fab_ref -max 500 $pose_outputs
set_output_delay {*}$fab_ref -min 0 $pose_outputs

# Register port, 50% of reg_clk
set reg_inputs [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_ref -max 2500 $reg_inputs
set_input_delay {*}$reg_ref -min 0 $reg_inputs
set_output_delay {*}$reg_ref -max 2500 $reg_outputs
set_output_delay {*}$reg_ref -min 0 $reg_outputs

# Link data, DDR against each lane clock at the pins, within 40 ps of either edge
foreach lane {0 1 2} {
  set data [get_ports "lnk_d${lane}[*]"]
  set_output_delay -clock lnk_clk$lane -max -40 $data
  set_output_delay -clock lnk_clk$lane -min 40 $data
  set_output_delay -clock lnk_clk$lane -clock_fall -max -40 -add_delay $data
  set_output_delay -clock lnk_clk$lane -clock_fall -min 40 -add_delay $data
}

# Edge-aligned link: each data edge is checked against the lane clock edge that the same core_clk edge
# launches, not the next one, so setup moves back one edge and hold follows it. The bench's link
# receiver samples every UI on the lane clock's own edges and checks each bit, which shows the
# data and clock leave on the same edge.
set_multicycle_path -setup -start 0 -to [get_ports {lnk_d0[*] lnk_d1[*] lnk_d2[*]}]
set_multicycle_path -hold -start -1 -to [get_ports {lnk_d0[*] lnk_d1[*] lnk_d2[*]}]

# Asynchronous resets reach only the reset synchronizers' clear pins; bound the wire and skip hold,
# because the release is synchronized inside.
set resets [get_ports {core_rst_n fab_rst_n reg_rst_n}]
set_max_delay 841.7 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Scan inputs carry nothing in this mode, because scan_en keeps every scan input unselected. Give them 30%
# of a core_clk period from core_clk, so every input has a delay and each chain head, whichever its domain,
# stays inside the crossing bounds below. The delay counts from the mean register arrival (375 ps after the
# tree), which the bounds' -ignore_clock_latency does not take off: at half a period, a chain head on fab_clk
# missed its 841.7 ps bound by 65 ps (cts_05, before repair), and the register port's 2.5 ns budget would
# break it by 1.8 ns.
set core_ref [at_mean_arrival core_clk]
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core_ref -max 252.51 $scan_inputs
set_input_delay {*}$core_ref -min 0 $scan_inputs

# Crossings between core_clk and fab_clk pass Gray pointers and alive bits through synchronizers;
# bound each to one core_clk period and skip hold, because the clocks are asynchronous.
set_max_delay 841.7 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay 841.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# Crossings between core_clk and reg_clk are request and acknowledge handshakes through synchronizers;
# bound each to one core_clk period and skip hold, because the clocks are asynchronous.
set_max_delay 841.7 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 841.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
