# Slice flow settings of the four-lane derivative
# The partition's views and GDS come from the derivative's own build.

# Floorplan
# Two rows of four partitions (199.92 x 186.30 um) with 10 um channels need
# 829.68 x 372.60 um. On the 40 um bump period the outline is 840 x 440 um,
# which leaves 5.16 um at each end of the spine, a spine of 40 um and about
# 13.7 um at the north and south edges.
export DIE_AREA  = 0 0 840 440
export CORE_AREA = 1.08 1.08 838.92 438.92

# Clock tree
# The collector's receive registers take words from the partitions' output
# registers, which the tree clocks at the same latency, so every such path
# took hold buffers (4,528 in the first layout). Their 24 clock gates move
# one level up the tree, which clocks those registers earlier and leaves the
# flat skew under 100 ps. Two levels took the col_ paths' hold buffers down
# to 237 but the flat skew to 108 ps.
export EARLY_CLOCK_CELLS  = u_collector.g_node*.u_node.g_receive*.u_fifo.g_entry*.u_gate.u_icg
export EARLY_CLOCK_LEVELS = 1

# Clock trunk of the partitions
# The partitions' clock pins take a trunk of their own from beside the core
# clock mux, built before the tree (flow/slice/partition_clock.tcl). On the
# spine's tree they hung six or seven levels deep and arrived at 337 to
# 346 ps at SS, and the slice's registers were balanced to them plus the
# partitions' own trees, up to 593 ps (lanes4-slice-route-11). With the
# trunk the flat tree reads 510.3 to 569.8 ps (lanes4-slice-route-12).
export PARTITION_CLOCK_MUX         = u_core_clock_mux.u_mux
export PARTITION_CLOCK_ROOT_CELL   = BUFx24_ASAP7_75t_L
export PARTITION_CLOCK_BRANCH_CELL = BUFx24_ASAP7_75t_L
export PARTITION_CLOCK_LEAF_CELL   = BUFx16f_ASAP7_75t_L
