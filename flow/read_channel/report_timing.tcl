# Placement timing at the slow corner

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Worst paths and slack per clock, and of the crossing bounds
set report $::env(REPORT)
puts "timing: writing $report"
set out [open $report w]
foreach clock {core_clk dqa_clk dqb_clk edc_clk {path delay}} {
    set paths [find_timing_paths -path_group [list $clock] -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
    set wns 1e30
    set tns 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        set wns [expr {min($wns, $slack)}]
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
        }
    }
    set line [format "%-10s setup worst slack %8.1f ps  TNS %10.1f ps  endpoints %d" $clock $wns $tns [llength $paths]]
    puts "timing: $line"
    puts $out $line
}
close $out
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} >> $report
report_checks -path_delay min -group_path_count 1 >> $report
report_tns
report_wns
