# Partition flow settings of the 1.0 GHz speed grade
# The core clock's period comes from the constraints (CORE_PERIOD_PS = 1000).
