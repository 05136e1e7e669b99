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

# Repair slew and load on the global routes, but not timing. Their estimate puts the register
# clock pins 49 ps later than extraction at SS (up to 74 ps) and the register files and
# partitions only 16 to 21 ps later, so the skew that it shows is not the routed one. Its hold
# repair added 5,058 buffers in top-017, 2,160 of them for the files' read data, which meets
# hold unaided on extraction but at one file. Its setup misses, down to -90 ps there, came to
# -6 ps on extraction without it (top-019). Hold is mended after the tree and by the ECO, which
# also repairs setup, on the extracted routes. The timing repair cannot be held to setup alone, because it mends any
# hold miss that it finds on the way.
proc ::repair_timing_helper {args} {
    puts "route_layers: no timing repair on the global routes"
}
