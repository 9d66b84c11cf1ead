# Abstract of a hardened level
source flow/lib/platform.tcl

# Block every used layer over the whole outline
# The parent then routes no lane layer across the lane, whatever its wiring.
read_db $build_dir/3_place.odb
file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
