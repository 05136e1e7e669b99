# Placed partition views for the top's early checks

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the placed partition with ideal clocks and estimated wires
read_sdc $::env(SDC)
estimate_parasitics -placement

# Write the slow view and the abstract
write_timing_model -library_name read_channel_slow -cell_name read_channel $::env(OUT_DIR)/read_channel_slow.lib
write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/read_channel.lef
puts "place_views: wrote $::env(OUT_DIR)"
