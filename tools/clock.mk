# =============================================================================
# clock.mk
# Clock tree options of the router for the tile
# =============================================================================

# The builder builds the fabric clock alone, since the core clock has a
# trunk and tree of the project's own. It balances by skew alone, without
# skew on purpose, with small and compact leaves.
TILE_CTS_ARGS := -no_timing -max_skew 20 -max_slew 40 -max_sink_slew 50 \
                 -sink_clustering_size 12 -sink_clustering_max_diameter 20
