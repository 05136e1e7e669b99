# Partition views for the top

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# One corner a session, so that each view keeps its own clock-to-output
write_timing_model -library_name read_channel_$::env(CORNER) -cell_name read_channel $::env(OUT_DIR)/read_channel_$::env(CORNER).lib
puts "views: wrote $::env(OUT_DIR)/read_channel_$::env(CORNER).lib"

# The abstract does not depend on the corner
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/read_channel.lef
    puts "views: wrote $::env(OUT_DIR)/read_channel.lef"
}
