# After detailed placement

# Repair setup with placement parasitics, and legalize the new and resized cells
# Hold waits for the clock tree. The link cells are kept from repair, so its paths stay as placed.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
