# Lane clock structure

# Estimate clock wires on M5, where the tree trunks are routed
set_wire_rc -clock -layer M5

# Keep clock nets on M4 and M5, clear of the cell pins
set_routing_layers -clock M4-M5

# Build trees from LVT buffers
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
