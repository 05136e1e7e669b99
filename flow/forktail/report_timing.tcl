# Timing of the placed top at the slow corner

foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summarize each clock
puts "timing: setup at placement, slow corner, 5% derates"
foreach clock {core_clk ch0_dqa_clk ch0_dqb_clk ch0_edc_clk scan_clk} {
    set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        puts [format "timing: %-12s no path" $clock]
        continue
    }
    puts [format "timing: %-12s worst setup slack %8.1f ps" $clock [get_property [lindex $paths 0] slack]]
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Show the worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1

# Show the credit-and-grant cycle across the partition boundary
puts "timing: credit to grant register"
report_checks -path_delay max -through [get_pins u_channel*/sector_credit*] -to [get_cells u_grant.*] \
    -group_path_count 4 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
puts "timing: credit to any register"
report_checks -path_delay max -through [get_pins u_channel*/sector_credit*] \
    -group_path_count 4 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
puts "timing: grant register to the partitions"
report_checks -path_delay max -to [get_pins u_channel*/grant_*] \
    -group_path_count 4 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Route globally in this session to judge congestion
puts "timing: global routing for congestion"
set_routing_layers -signal M2-M7
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT)
puts "timing: congestion report in $::env(CONGESTION_REPORT)"
