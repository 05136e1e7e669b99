# Stage timing report, one corner a session

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Read the constraints as sign-off does, with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Take the extracted parasitics of a routed stage, else estimate from placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

set corner $::env(CORNER)
set report $::env(REPORT)
puts "report_stage: $::env(STAGE) at the $corner corner into $report"
set out [open $report w]

# Worst and total negative slack of each path group, setup and hold
proc slack_summary {group delay} {
    set paths [find_timing_paths -path_group [list $group] -path_delay $delay -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    set worst 1e30
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    list $worst $total $failing [llength $paths]
}
foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    foreach group {core_clk dqa_clk dqb_clk edc_clk {path delay} asynchronous} {
        if {[catch {slack_summary $group $delay} figures] || ![llength $figures]} {
            continue
        }
        lassign $figures worst total failing count
        set line [format "%-6s %-5s %-10s worst %8.1f ps  TNS %9.1f ps  failing %5d of %5d" \
            $corner $check $group $worst $total $failing $count]
        puts "report_stage: $line"
        puts $out $line
    }
}

# Insertion delay of each clock at its registers, midway between early and
# late as sign-off counts it, and the spread of those latencies
proc clock_figures {clock} {
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {[string is double -strict $early] && [string is double -strict $late]} {
            lappend latencies [expr {($early + $late) / 2.0}]
        }
    }
    if {![llength $latencies]} {
        return {}
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    list [llength $latencies] $low $mean $high
}
foreach clock {core_clk dqa_clk dqb_clk edc_clk} {
    set figures [clock_figures $clock]
    if {![llength $figures]} {
        continue
    }
    lassign $figures count low mean high
    set line [format "%-6s clock %-8s sinks %5d  insertion min %6.1f mean %6.1f max %6.1f ps  spread %5.1f ps" \
        $corner $clock $count $low $mean $high [expr {$high - $low}]]
    puts "report_stage: $line"
    puts $out $line
}

close $out

# Area and utilization
report_design_area

# Details behind the figures
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_clock_latency >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} >> $report
report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew} >> $report
