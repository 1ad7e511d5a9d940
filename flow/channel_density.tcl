# A density cap where the reorder heads meet the release unit

# The heads of the four reorder units and the release unit's selects meet
# in the middle of the channel between the memory columns. Placed there at
# the placer's usual density, global route overflowed by up to 157 tracks
# on M2, M4 and M6 across a strip about 10 um wide and 40 um tall. A cap on
# the cell density over that area spreads the logic in it and nowhere else.
# Global placement alone reads it; post_global_place.tcl takes it away,
# since the taps under it would fail the legalizer's check.
set ::mru_channel_blockage [create_blockage -region {96.0 58.0 112.0 104.0} -max_density 45]
