# Routed database with open nets

# Write the routed database even where the router left nets open, so that fill, the final
# stage and sign-off can show what remains. The flow still stops on open nets after this.
if {![design_is_routed]} {
    puts "route_keep: nets are left open, database written for the later stages"
    orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
