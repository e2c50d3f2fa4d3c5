# Partition flow settings of the four-lane derivative
# The netlist comes from the tree whose package gives LANES = 4.

# Floorplan
# The bank row keeps the width at 199.92 um. The height follows from the
# measured cell, tap and macro area at 52% utilisation, in whole rows: the
# first placement measured 18,938 um2, which needs 682 rows (184.14 um).
export DIE_AREA  = 0 0 199.92 186.30
export CORE_AREA = 1.08 1.08 198.84 185.22

# Power grid
# M5 straps at a fifth of the M6 pitch, for the larger logic current
export PDN_M5_PITCH_UM = 1.08

# Constraints
# Minimum input delays by group, the shortest spine-side delay of the first
# flat layout at FF less a fifth (bc_ 31.2, cfg_ 25.2, col_ready 62.3 and
# rst_n 18.0 ps). scan_in keeps 0.
export PARTITION_MIN_INPUT_PS = bc_* 24 cfg_* 20 col_* 49 rst_n 14

# Placement
# The output stage holds twice the registers of the two-lane build, and at
# 16 um its region overflowed global routing.
export OUTPUT_STAGE_UM = 28

# Clock tree
# No clock buffer stays in the 6 um channel west of a token buffer, as at
# the 1.0 GHz grade.
export CLOCK_BUFFER_KEEPOUT_MACROS = fakeregfile_64x64
export CLOCK_BUFFER_KEEPOUT_UM = 6.0
