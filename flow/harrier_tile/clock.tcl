# harrier_tile clock wires and tree
# The tree is routed on M4 and M5. The platform's clock estimate assumes 51 ohm/um, while
# M5 has 19, so the estimate follows the layer to avoid oversizing the tree.
set_wire_rc -clock -layer M5

# Tree
set tree_buffers {BUFx12f_ASAP7_75t_R}
set tree_root_buffer BUFx12f_ASAP7_75t_R
set tree_cluster_size 20
set tree_cluster_diameter 40

# Reset and scan enable trees
# The tile's reset register drives about 2,800 flops and every clock gate's enable, and
# scan_en every flop. Placement leaves them as chains of slew buffers 17 deep, so the stage
# rebuilds them as fanout trees.
set fanout_roots {reset_n_reg/QN scan_en}
set fanout_limit 10

# Repair against the built tree (ps)
# The hold margin covers the gap between this session's estimate and extracted timing at FF,
# and leaves the 4 to 6 ps by which hold inside a block reads worse in flat timing at the top.
set tree_setup_margin 10
set tree_hold_margin 12
