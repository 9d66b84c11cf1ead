# Top timing repair after placement

# Repair setup on the estimated wires, then legalize the new cells
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# Hold SLVT to a quarter of the cells, taking it from paths with 20 ps to spare
limit_slvt 0.25 20
