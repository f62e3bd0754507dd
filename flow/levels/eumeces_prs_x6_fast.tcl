# the derivative's floorplan, grid, trunk and spares at 714 ps
source flow/levels/eumeces_prs_x6.tcl

# one read every 714 ps at the energy of a read at 833 ps
set macro_power_w 0.00234

# the trunk's copies of the pipeline gate in tiles without rank 0's
# registers take the held gate, whose enable starts at flops
set trunk_held_gate_pattern *u_pipe_held_gate*
