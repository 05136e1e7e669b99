# Top timing views for the chip

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the routed top through its built tree, on extracted parasitics. The
# partitions and register files are timed by their own Liberty views.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# One corner a session, so that each view keeps its own clock-to-output
write_timing_model -library_name forktail_$::env(CORNER) -cell_name forktail $::env(OUT)
puts "views: wrote $::env(OUT) at the $::env(CORNER) corner"
