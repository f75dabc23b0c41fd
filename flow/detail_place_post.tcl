# After detailed placement

# Repair setup with placement parasitics, and legalize the new and resized cells
# Hold waits for the clock tree. The link cells are kept from repair, so its paths stay as placed.
# The landing check sets WRP_SKIP_PLACE_REPAIR, since it judges constraints and the floorplan, not slack
if {![info exists ::env(WRP_SKIP_PLACE_REPAIR)] || !$::env(WRP_SKIP_PLACE_REPAIR)} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp -verbose
  detailed_placement
  optimize_mirroring
}
check_placement -verbose
estimate_parasitics -placement
