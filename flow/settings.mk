# ============================================================================
# settings.mk : layout settings of each level
# ============================================================================

# partition: signals stop at M5, so the top routes on M6 over it
PART_TOP_LAYER   := M5
PART_CLOCK_LAYER := M6
PART_UTILIZATION := 63

# top
TOP_TOP_LAYER    := M7
TOP_CLOCK_LAYER  := M7

# Noise repair buffered 49,037 of the top's nets over the partitions at
# global route (61,010 buffers, run r32), though no limit asks for it, so
# the top turns it off. Long late nets may get wider wires, and repair
# runs more rounds.
TOP_NOISE_REPAIR  := 0
TOP_WIDE_NETS     := 4
TOP_REPAIR_EFFORT := high

# Hold delay at the shared D pin of a register cost the seed's load enable
# and a response queue's input from a partition 80 to 180 ps of setup
# (run r49), so the top's hold repair keeps a setup margin.
TOP_HOLD_SETUP_MARGIN := 20

# At that effort the clock tree stage rebuilt logic through two input port
# buffers (s_key_tkeep[16], s_off_tvalid in run r36), which sign-off's
# electrical check fails, so the port buffers are kept.
TOP_KEEP_PORT_BUFFERS := 1
