# Slice flow settings of the 1.0 GHz speed grade
# The core clock's period comes from the constraints (CORE_PERIOD_PS = 1000).

# Pins
# Scan inputs of the outer columns enter through the channels beside them.
export SCAN_INPUTS_BESIDE_PARTITIONS = 1

# Hold ECO on the routed slice
# Setup is repaired on the extracted layout as well, ahead of hold.
export ECO_SETUP_MARGIN = 20
