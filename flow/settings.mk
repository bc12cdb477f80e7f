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
