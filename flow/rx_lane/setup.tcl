# Lane settings
set design rx_lane
set macro_masters {}
set blocks {}

# Routing stops below the top's M6 straps
set min_layer M2
set max_layer M5

# Placement
# Cells are spread close to the lane's utilization, since the elastic buffer's
# read multiplexer left 35 global-routing cells congested at a density of 0.75.
set place_density 0.65

# Share of each layer's tracks kept from the global router and the placer
# The first detailed route at 0.25 on every layer left 17,560 markers after
# its first pass and 10,026 after its second, most on M2 and M3, where pin
# access and the M2 rails take tracks that the global router counted as free.
set layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.3}

# The placer spreads cells where the global router finds congestion.
set place_routability_driven 1
set direct_ports {}

# Scan controls, held at 0 in functional mode
set test_ports {scan_en scan_mode}

# Scan chains by clock, each with its scan port bits
# The lane has exactly one chain per domain, so its length is not limited.
set scan_chains {rx_clk {0} core_clk {1}}
set scan_chain_limit 0

# Routing
set global_route_setup_repair 1
