# FLOORPLAN

# Revision 2 gives a strip of 5% of the die height on the north side to the neighbour. Width,
# origin, the west, south and east pins and the north pins' x positions stay as in revision 1.
export FLOORPLAN_NORTH_CUT = 5

# On the shorter core, global routing overflowed by 67 at the east and west ends of the lower
# statistics channel (Metal3 and Metal5, run rev2-1 and its repeat rev2-2), where every net of the
# channel leaves it. The statistics channels are 20 um wider, which the solver's region under the
# ring gives up.
export FLOORPLAN_STATS_CHANNEL = 100

# PLACEMENT

# The placer packed the cells to the kit's default density of 0.65 in about half of the free core
# (rev2-2), so the cells round the statistics channels and under the bank array were crowded while
# the south-west and south-east corners stayed empty. A lower target spreads them.
export PLACE_DENSITY = 0.55

include flow/config.mk
