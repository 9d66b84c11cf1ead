# Top clock structure

# Estimate clock wires on M5, where the trunk down the middle of the die runs
set_wire_rc -clock -layer M5

# Keep clock nets on M4 to M7
set_routing_layers -clock M4-M7

# Build trees from LVT buffers
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
