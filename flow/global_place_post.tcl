# After global placement

# Stitch the scan chains by location, then pull the link's launch flops to their pins
source $::env(WRP_FLOW)/scan_stitch.tcl
source $::env(WRP_FLOW)/link_place.tcl
estimate_parasitics -placement
