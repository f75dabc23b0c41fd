# Flow constraints, functional mode with the scan enable free

source $::env(WRP_ROOT)/constraints/wrp_func.sdc

# Free scan_en, which the functional mode holds at 0, so repair buffers its net to every scan flop and clock
# gate and the shift paths get hold repair; it is timed against core_clk, faster than any shift clock.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk 0 [get_ports scan_en]

# Keep repair off the lane pins. Their check is a window against a forwarded clock, which the link's
# placement and its own clock leaf set; before the tree the lane clocks are ideal and the window can't be
# judged, and after it repair would only add delay to one side of it. Sign-off judges them.
set_false_path -to [get_ports {lnk_d0[*] lnk_d1[*] lnk_d2[*]}]
