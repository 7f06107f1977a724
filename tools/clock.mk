# =============================================================================
# clock.mk
# Clock tree options of the router for the tile
# =============================================================================

# The builder balances by skew alone, without skew on purpose, since
# sign-off holds the port registers near the mean arrival. Leaves are kept
# small and compact, so that the stations in the edge strips get leaves of
# their own near them.
TILE_CTS_ARGS := -no_timing -max_skew 20 -max_slew 40 -max_sink_slew 50 \
                 -sink_clustering_size 12 -sink_clustering_max_diameter 20
