# Partition flow settings of the 1.0 GHz speed grade
# The core clock's period comes from the constraints (CORE_PERIOD_PS = 1000).

# Clock tree
# No clock buffer stays in the 6 um channel west of a token buffer. Two leaf
# buffers on one rail there dropped 0.32% on VSS at 1.0 GHz.
export CLOCK_BUFFER_KEEPOUT_MACROS = fakeregfile_64x64
export CLOCK_BUFFER_KEEPOUT_UM = 6.0
