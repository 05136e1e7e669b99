# Synthesis

set top $::env(TOP)
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# Read the slow corner; the flop library comes first and sets the units
puts "synth: reading libraries"
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# Bar flops without a scan twin, and scan flops
set_dont_use $::env(DONT_USE)

# Keep each unit's cells under its instance name where the layout bounds units by region
# (KEEP_UNITS=1). Logic is still optimised across the borders, and the netlist stays flat.
if {[info exists ::env(KEEP_UNITS)] && $::env(KEEP_UNITS)} {
    set_keep_hierarchy -all -across
}

# Read the design
puts "synth: reading $top"
read_rtl -top $top {*}$::env(RTL_FILES)

# Keep every register of the source under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC)

# Keep instantiated clock gates, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
puts "synth: [llength $gates] clock gates kept"
set_dont_touch $gates

# Map
puts "synth: mapping"
synthesize -stages $out/stages -removed $out/removed.tsv

# Reports
report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 1 -group_path_count 3 > $out/paths.txt
foreach clock [all_clocks] {
    report_checks -to $clock -group_path_count 3 > $out/paths_[get_name $clock].txt
}

# Write
write_netlist -flat -paths $out/$top.v
puts "synth: wrote $out/$top.v"
