# FLOORPLAN

# Revision 2 gives a strip of 5% of the die height on the north side to the neighbour. Width,
# origin, the west, south and east pins and the north pins' x positions stay as in revision 1.
export FLOORPLAN_NORTH_CUT = 5

include flow/config.mk
