# Knapweed-HA units in the placement picture

# Take a cell's unit from the first level of its flattened name
set unit_pattern {^(u_[a-z_]+)\.}

# Colour the units of the data flow
# The GUI draws highlight groups 0, 1, 2 and 4 in green, yellow, cyan and red.
set unit_groups {
  u_intake 0 u_tracker 0
  u_hint 1
  u_combiner 2 u_databuf 2
  u_mesh_out 4 u_mem_if 4 u_snoop 4
}
