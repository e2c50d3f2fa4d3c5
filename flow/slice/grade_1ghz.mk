# Slice flow settings of the 1.0 GHz speed grade
# The core clock's period comes from the constraints (CORE_PERIOD_PS = 1000).

# Pins
# Scan inputs of the outer columns enter through the channels beside them.
export SCAN_INPUTS_BESIDE_PARTITIONS = 1

# Placement
# The registers that take res_ready (the token counters, res_valid, the
# result registers' clock gate and the last merge node's count and read
# index) are held within 20 um of the result pins through global placement.
# A placement region for them pushed the spine's other cells out of it, and
# detailed routing failed in the crowded east end.
export RESULT_STAGE_UM    = 8
export RESULT_STAGE_CELLS = u_collector.tokens* u_collector.res_valid* u_collector.u_result_gate.* \
  u_collector.g_node?\[3?].u_node.u_buffer.count* u_collector.g_node?\[3?].u_node.u_buffer.read_index*

# Hold ECO on the routed slice
# Setup is repaired on the extracted layout as well, before and after hold.
export ECO_SETUP_MARGIN = 20
# Hold buffers that setup needs are taken back where hold has room without them.
export ECO_HOLD_TRIM    = 1
