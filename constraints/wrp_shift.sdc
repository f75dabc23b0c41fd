# Helsingor-WRP scan shift mode (ps, fF)

# Scan clock, selected at the core, fab and reg roots
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Register port tree
# The reg root's tree is built for reg_clk alone, so scan_clk reaches its registers about 270 ps before the
# core and fabric registers (mean arrivals of 165 ps and 433 ps at SS on final_01). Give that tree a clock of
# its own, so the ports it serves count from its own mean arrival, as the register port does in func.
create_generated_clock -name scan_reg_clk -source [get_ports scan_clk] -divide_by 1 [get_pins u_reg_mux.u_mux/Y]
set_clock_uncertainty -setup 300 [get_clocks scan_reg_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_reg_clk]

# Link leaf
# The launch flops and dividers of the lanes hang on a leaf of their own, tapped at the core mux ahead of the
# tree, so that the lane clocks meet their insertion target; it leads the core registers by about 60 ps. In
# shift the dividers shift chain data, no lane clock runs and nothing outside captures the lane pins, so give
# the leaf a clock of its own, and let the lane pins count from its own mean arrival as they do from their
# lane clocks in func. The registers are found from the pins, through the single-input cells between them.
set link_ports [get_ports {lnk_d0[*] lnk_d1[*] lnk_d2[*] lnk_clk0 lnk_clk1 lnk_clk2}]
set link_clock_pins {}
foreach pin [get_fanin -to $link_ports -startpoints_only -flat] {
  if {![get_property $pin is_register_clock]} {
    error "link leaf: [get_full_name $pin] starts a path to a lane pin but is no register clock pin"
  }
  lappend link_clock_pins $pin
}
if {[llength $link_clock_pins] != 21} {
  error "link leaf: found [llength $link_clock_pins] registers behind the lane pins, expected 21"
}
create_generated_clock -name scan_link_clk -source [get_ports scan_clk] -divide_by 1 $link_clock_pins
set_clock_uncertainty -setup 300 [get_clocks scan_link_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_link_clk]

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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_ref [at_mean_arrival scan_clk]
set reg_ref [at_mean_arrival scan_reg_clk]
set link_ref [at_mean_arrival scan_link_clk]

# Register port and the scan chain of its tree, 50% of scan_clk from the reg tree
set ::reg_tree {}
foreach cell [all_registers -clock [get_clocks scan_reg_clk] -cells] {
  dict set ::reg_tree [get_full_name $cell] 1
}
proc on_reg_tree {pins} {
  foreach pin $pins {
    if {[dict exists $::reg_tree [get_full_name [get_cells -of_objects $pin]]]} {
      return 1
    }
  }
  return 0
}
set reg_inputs [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

# Add the scan ports whose chain lies on the reg tree
foreach port [get_ports {scan_in[*]}] {
  if {[on_reg_tree [get_fanout -from $port -endpoints_only -flat]]} {
    lappend reg_inputs $port
  }
}
foreach port [get_ports {scan_out[*]}] {
  if {[on_reg_tree [get_fanin -to $port -startpoints_only -flat]]} {
    lappend reg_outputs $port
  }
}

set_input_delay {*}$reg_ref -max 5000 $reg_inputs
set_input_delay {*}$reg_ref -min 0 $reg_inputs
set_output_delay {*}$reg_ref -max 5000 $reg_outputs
set_output_delay {*}$reg_ref -min 0 $reg_outputs

# Lane pins, 50% of scan_clk from the link leaf
set_output_delay {*}$link_ref -max 5000 $link_ports
set_output_delay {*}$link_ref -min 0 $link_ports

# Every other port, 50% of scan_clk from the core and fabric trees
set inputs [get_ports * -filter "direction == input"]
set inputs [lsearch -all -inline -not -exact $inputs [get_ports scan_clk]]
set inputs [lmap port $inputs { if {$port in $reg_inputs} continue; set port }]
set outputs [lmap port [all_outputs] { if {$port in $reg_outputs || $port in $link_ports} continue; set port }]
set_input_delay {*}$scan_ref -max 5000 $inputs
set_input_delay {*}$scan_ref -min 0 $inputs
set_output_delay {*}$scan_ref -max 5000 $outputs
set_output_delay {*}$scan_ref -min 0 $outputs

# Crossing receivers on the core tree
set core_receivers [get_pins {
  u_regs.cfg[*]*/D
  u_fetch.mbeat_data[*]*/D
  u_fetch.mbeat_index[*]*/D
  u_fetch.mbeat_basis[*]*/D
  u_fetch.mbeat_row$*/D
  u_pose.sample[*]*/D
  u_fetch.u_fill_fifo.rd_data[*]*/D
  u_regs.u_push_req_sync.g_bit[*].g_stage[0].u_flop/D
  u_regs.u_status_req_sync.g_bit[*].g_stage[0].u_flop/D
  u_fetch.u_fill_fifo.u_wr_gray_sync.g_bit[*].g_stage[0].u_flop/D
  u_fetch.u_treq_fifo.u_rd_gray_sync.g_bit[*].g_stage[0].u_flop/D
  u_fetch.u_send_sync.g_bit[*].g_stage[0].u_flop/D
  u_fetch.u_mesh_taken_sync.g_bit[*].g_stage[0].u_flop/D
  u_fetch.u_error_sync.g_bit[*].g_stage[0].u_flop/D
  u_pose.u_send_sync.g_bit[*].g_stage[0].u_flop/D
  u_fetch.u_fill_fifo.u_wr_alive_sync.g_bit[*].g_stage[0].u_flop/D
  u_fetch.u_treq_fifo.u_rd_alive_sync.g_bit[*].g_stage[0].u_flop/D
  u_pose.u_fab_live_sync.g_bit[*].g_stage[0].u_flop/D
}]

# Shift never captures these D pins: scan_en holds every scan flop on SI, and what a synchronizer's first
# stage takes reaches only such D pins. Skip hold to them in this mode only, because scan_clk reaches the core
# tree about 270 ps after the reg tree (and about 40 ps after the fabric tree until the post-route ECO delays
# the fabric root's scan input), and the library times D hold whatever SE holds. Hold to SI pins, clock gates and ports stays timed. scripts/scan_flush.py checks both facts on the
# final netlist, and shifts every chain with SE watched at these flops while the functional inputs toggle.
set_false_path -hold -to $core_receivers
