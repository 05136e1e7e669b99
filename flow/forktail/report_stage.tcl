# Top stage timing report, one corner a session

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
proc emit {line} {
    global out
    puts "report_stage: $line"
    puts $out $line
}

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
set groups [concat [lsort [lmap clock [all_clocks] {get_name $clock}]] {{path delay} asynchronous}]
foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    foreach group $groups {
        if {[catch {slack_summary $group $delay} figures] || ![llength $figures]} {
            continue
        }
        lassign $figures worst total failing count
        emit [format "%-6s %-5s %-12s worst %8.1f ps  TNS %9.1f ps  failing %5d of %5d" \
            $corner $check $group $worst $total $failing $count]
    }
}

# Insertion of a set of clock pins, midway between early and late as sign-off counts it
proc insertion {pins} {
    set values {}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {[string is double -strict $early] && [string is double -strict $late]} {
            lappend values [expr {($early + $late) / 2.0}]
        }
    }
    return $values
}
proc spread {values} {
    list [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Read the partition's own insertion of each clock from its routed report
set partition_insertion {}
set partition_report [open $::env(PARTITION_REPORT)]
foreach line [split [read $partition_report] "\n"] {
    if {[regexp {clock (\S+)\s+sinks\s+\d+\s+insertion min\s+(\S+) mean\s+(\S+) max\s+(\S+)} $line -> clock low mean high]} {
        dict set partition_insertion $clock [list $low $mean $high]
    }
}
close $partition_report

# Split the core clock's pins into the top's registers, the register files and the partitions
set block [ord::get_db_block]
set register_pins {}
set file_pins {}
set partition_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "read_channel"} {
        lappend partition_pins [get_pins "[$inst getName]/core_clk"]
    } elseif {[string match fakeregfile_* $name]} {
        lappend file_pins [get_pins "[$inst getName]/wclk"] [get_pins "[$inst getName]/rclk"]
    } elseif {[$master isSequential] && ![string match ICG* $name]} {
        lappend register_pins [get_pins "[$inst getName]/CLK"]
    }
}

# Top registers, and the partitions' registers as their pin plus their own insertion
lassign [spread [insertion $register_pins]] count low mean high
emit [format "%-6s clock core_clk top registers %5d  insertion min %6.1f mean %6.1f max %6.1f ps  spread %5.1f ps" \
    $corner $count $low $mean $high [expr {$high - $low}]]
set top_low $low
set top_high $high
set top_mean $mean
lassign [dict get $partition_insertion core_clk] own_low own_mean own_high
set hierarchy_low $top_low
set hierarchy_high $top_high
foreach pin $partition_pins {
    lassign [insertion [list $pin]] at_pin
    set low [expr {$at_pin + $own_low}]
    set high [expr {$at_pin + $own_high}]
    set hierarchy_low [expr {min($hierarchy_low, $low)}]
    set hierarchy_high [expr {max($hierarchy_high, $high)}]
    emit [format "%-6s clock core_clk %-10s pin %6.1f ps, its registers %6.1f to %6.1f ps, lead on top registers %6.1f ps" \
        $corner [get_full_name [get_cells -of_objects $pin]] $at_pin $low $high [expr {$top_mean - $at_pin}]]
}
emit [format "%-6s clock core_clk across the hierarchy  insertion min %6.1f max %6.1f ps  skew %5.1f ps" \
    $corner $hierarchy_low $hierarchy_high [expr {$hierarchy_high - $hierarchy_low}]]

# Register-file clock offset against the top's registers
lassign [spread [insertion $file_pins]] count low mean high
emit [format "%-6s clock core_clk register files %3d pins  insertion min %6.1f mean %6.1f max %6.1f ps  lead on top registers %6.1f ps" \
    $corner $count $low $mean $high [expr {$top_mean - $mean}]]

# PHY clocks: top pin to partition pin, then the partition's own tree
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {![regexp {^ch(\d)_(dqa|dqb|edc)_clk$} $clock -> channel lane]} {
        continue
    }
    set pin [get_pins "u_channel$channel/${lane}_clk"]
    lassign [insertion [list $pin]] at_pin
    lassign [dict get $partition_insertion ${lane}_clk] own_low own_mean own_high
    emit [format "%-6s clock %-12s partition pin %6.1f ps, registers %6.1f to %6.1f ps" \
        $corner $clock $at_pin [expr {$at_pin + $own_low}] [expr {$at_pin + $own_high}]]
}

close $out

# Area and utilization
report_design_area

# Details behind the figures
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $report
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} >> $report
