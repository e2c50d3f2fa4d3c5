# Slice flow settings of the 1.0 GHz speed grade
# The core clock's period comes from the constraints (CORE_PERIOD_PS = 1000).

# Pins
# Scan inputs of the outer columns enter through the channels beside them.
export SCAN_INPUTS_BESIDE_PARTITIONS = 1

# Repair
# Setup is repaired with 40 ps in hand before routing. With nothing in hand,
# the paths from res_ready into the collector ended 48 ps short on the
# extracted layout of one build, beyond what the ECO could mend.
export SETUP_SLACK_MARGIN = 40

# Hold ECO on the routed slice
# Setup is repaired on the extracted layout as well, ahead of hold.
export ECO_SETUP_MARGIN = 20
