# Placed partition views for the top's early checks

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the placed partition with ideal clocks and estimated wires
read_sdc $::env(SDC)
estimate_parasitics -placement

# One corner a session, so that each view keeps its own clock-to-output
write_timing_model -library_name read_channel_$::env(CORNER) -cell_name read_channel $::env(OUT_DIR)/read_channel_$::env(CORNER).lib
puts "place_views: wrote $::env(OUT_DIR)/read_channel_$::env(CORNER).lib"

# The abstract does not depend on the corner
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/read_channel.lef
    puts "place_views: wrote $::env(OUT_DIR)/read_channel.lef"
}
