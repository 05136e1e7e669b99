# Global route capacity

# Hold back 15% of each layer's tracks in the global route, in place of the platform's 25%.
# The register files' and partitions' blockages already take their share of the tracks,
# and the detailed router has every remaining track.
set_global_routing_layer_adjustment M2-M7 0.15

# Time the repair on the global routes with the port budgets that follow the built tree. Without
# this the stage reads the budgets of an ideal clock, and the repair saw hold misses of about the
# tree's insertion delay on every port path, which it mended with 13,000 buffers.
set ::clock_tree_built 1
read_sdc $::env(FORKTAIL_CONSTRAINTS)
