# Global route capacity

# Hold back 15% of each layer's tracks in the global route, in place of the platform's 25%.
# The register files' and partitions' blockages already take their share of the tracks,
# and the detailed router has every remaining track.
set_global_routing_layer_adjustment M2-M7 0.15
