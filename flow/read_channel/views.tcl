# Partition views for the top

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the routed partition through its built tree, on extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# One corner a session, so that each view keeps its own clock-to-output
write_timing_model -library_name read_channel_$::env(CORNER) -cell_name read_channel $::env(OUT_DIR)/read_channel_$::env(CORNER).lib
puts "views: wrote $::env(OUT_DIR)/read_channel_$::env(CORNER).lib"

# The abstract does not depend on the corner
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/read_channel.lef
    puts "views: wrote $::env(OUT_DIR)/read_channel.lef"
}
