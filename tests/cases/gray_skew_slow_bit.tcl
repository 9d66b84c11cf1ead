# Slow Gray bit in one lane

# Put twelve buffers in front of one write-pointer synchronizer in lane 5
# That bit then arrives more than 200 ps after the others at SS, which breaks
# the 150 ps spread between the bits of one pointer.
set lane [expr {$level eq "flat" ? "u_lane_5/" : ""}]
set pin [get_pins "${lane}u_elastic_buffer.pointer_sync\[2\].u_write_gray_sync.stage\[0\]_sync_reg/D"]
set source_net [get_nets -of_objects $pin]
set net $source_net
for {set stage 0} {$stage < 12} {incr stage} {
  make_instance ${lane}slow_gray_$stage [get_lib_cells */BUFx2_ASAP7_75t_R]
  connect_pin $net ${lane}slow_gray_$stage/A
  set net [make_net ${lane}slow_gray_net_$stage]
  connect_pin $net ${lane}slow_gray_$stage/Y
}
disconnect_pin $source_net $pin
connect_pin $net [get_full_name $pin]
puts "case: [get_full_name $pin] moved behind 12 buffers"
