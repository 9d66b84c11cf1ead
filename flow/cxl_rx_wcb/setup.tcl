# Top settings
set design cxl_rx_wcb
set macro_masters {fakeram7_256x256 fakeregfile_64x64 fakeregfile_32x46}
set blocks {rx_lane}

# Routing reaches M7, the top of the supply straps
set min_layer M2
set max_layer M7

# Placement
# The PIPE ports run straight into the lanes, which buffer them.
# The cells take about a quarter of the room left beside the lanes and SRAMs.
# At a density of 0.60 the placer packed them into the band between the SRAM
# rows, where the first detailed route left 38,892 markers on M2; at 0.40 they
# spread over the room west of the SRAMs as well.
set place_density 0.40

# Share of each layer's tracks kept from the global router and the placer
# M2 keeps the most, since pin access and the rails take tracks there that
# the global router counts as free. At 0.5, 0.4, 0.3, 0.3, 0.25 and 0.25 the
# first global route of the tree built at 705bac1 left 12 congested cells at
# the east ports and took 152 nets over 50 um outside their pins' box, round
# the SRAMs' pin edges, for -230.3 ps (TNS -34.4 ns) before repair; at the
# shares of 0.3, 0.25, 0.2, 0.2, 0.15 and 0.15 it left none and no such net,
# for -101.5 ps (TNS -7.9 ns). Those shares still sent nets round the band
# between the bank rows: on the tree built from 6d8e9f6 the first route took
# 26 nets over 50 um outside their box, for -487.7 ps (TNS -36.9 ns), in
# 9:51 at 4 threads. The shares below give the global router five points
# more of each layer, of which it used 23% on average and 34% on M3: no such
# net, -166.1 ps (TNS -11.1 ns) and 1,525,065 um of wire against 1,581,649,
# in 3:33, and after the repairs and the full route that follows them
# -86.4 ps against -246.4 ps. Detailed routing of the top of 5997ace at the
# old shares started at 37,145 markers and ended clean.
set layer_adjustments {M2 0.25 M3 0.2 M4 0.15 M5 0.15 M6 0.1 M7 0.1}

# Placement is driven by timing alone. Driven by routability as well, at
# these track shares, the placer inflated the cells by 64.9% and diverged
# (GPL-0305) at a density of 0.60; at 0.40 it converged, but left setup at
# -45.6 ps against -4.1 ps, with 11% more wire.
set place_routability_driven 0
set direct_ports {pipe_rx_data* pipe_rx_valid* rx_clk* rx_rst_n*}

# Scan controls, held at 0 in functional mode
set test_ports {scan_en scan_mode}

# Scan chains by clock, each with its scan port bits
set scan_chains {core_clk {16 17 18 19 20 21 22 23 24 25 26 27 28 29 30} hclk {31}}
set scan_chain_limit 1000

# Routing
# Slew, capacitance and setup are repaired on the global routes. Placement
# estimates missed the detours round the congested cells, and the first
# routed top had slews of up to 1 ns.
set global_route_setup_repair 1

# Slew, capacitance and setup are repaired once more on the final global
# routes, after the full route that follows the first repairs
set final_global_route_repair 1
