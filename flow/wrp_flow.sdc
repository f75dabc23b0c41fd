# Flow constraints, functional mode with the scan enable free

source $::env(WRP_ROOT)/constraints/wrp_func.sdc

# Free scan_en, which the functional mode holds at 0, so repair buffers its net to every scan flop and clock
# gate and the shift paths get hold repair; it is timed against core_clk, faster than any shift clock.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk 0 [get_ports scan_en]
