# Flat timing across the hierarchy

set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)

# Read a setting that may be absent
proc setting {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}
set top_spef [setting SPEF]
set partition_spef [setting PARTITION_SPEF]
set prefixes [lmap prefix [setting PREFIXES] {string trimright $prefix /}]
puts "flat_timing: $mode mode, $corner corner, top $::env(TOP), partitions [expr {[llength $prefixes] ? $prefixes : {none}}]"

# Table fields, filled in as the figures come
set row [dict create setup - setup_tns - setup_failing - hold - hold_tns - hold_failing - trees - \
    classes - aside - aside_worst - counted - unconstrained - clock - registers - insertion - files - lead -]
set problems {}

# Record a failure and go on
proc problem {text} {
    global problems
    lappend problems $text
    puts "flat_timing: problem: $text"
}

# Append the summary row and give the verdict
proc finish {} {
    global mode corner report row problems
    set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
    set format "%-5s  %-6s  %8s  %9s  %6s  %8s  %9s  %6s  %6s  %-20s  %6s  %11s  %8s  %6s  %-8s  %7s  %-23s  %-21s  %7s  %s"
    set header [expr {![file exists $report] || [file size $report] == 0}]
    set out [open $report a]
    if {$header} {
        puts $out [format $format mode corner setup "setup TNS" fail hold "hold TNS" fail trees shift/idle/off/other \
            aside "aside worst" counted uncon clock sinks "insertion min/mean/max" "files min/mean/max" lead verdict]
    }
    puts $out [format $format $mode $corner {*}[lmap key {setup setup_tns setup_failing hold hold_tns hold_failing \
        trees classes aside aside_worst counted unconstrained clock registers insertion files lead} {dict get $row $key}] $verdict]
    close $out
    if {[llength $problems]} {
        puts "flat_timing: [llength $problems] problems: [join $problems {; }]"
    }
    puts "$verdict flat_timing: $mode $corner"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Check that every input exists
set inputs [concat $::env(LEFS) $::env(LIBS) $::env(NETLISTS) $::env(SDC)]
if {$top_spef ne ""} {
    lappend inputs $top_spef
}
if {[llength $prefixes]} {
    if {$partition_spef eq ""} {
        problem "PREFIXES given without PARTITION_SPEF"
    }
    lappend inputs $partition_spef
} elseif {$partition_spef ne ""} {
    problem "PARTITION_SPEF given without PREFIXES"
}
foreach file $inputs {
    if {$file ne "" && ![file readable $file]} {
        problem "missing input $file"
    }
}
if {[llength $problems]} {
    finish
}

# Run a loading step, and stop at its error
proc attempt {args} {
    if {[catch {uplevel 1 $args} message]} {
        problem "[lindex $args 0] failed: $message"
        finish
    }
}

# Read the libraries of this corner and the netlists
foreach lef $::env(LEFS) {
    attempt read_lef $lef
}
foreach lib $::env(LIBS) {
    attempt read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    puts "flat_timing: reading $netlist"
    attempt read_verilog $netlist
}

# Keep the hierarchy, so that each partition's parasitics can be read under its instance
attempt link_design -hier $::env(TOP)
foreach prefix $prefixes {
    set instance [get_cells -quiet $prefix]
    if {[llength $instance] != 1 || ![get_property $instance is_hierarchical]} {
        problem "PREFIXES entry $prefix names no partition instance of $::env(TOP)"
    }
}
if {[llength $problems]} {
    finish
}

# Name the part of the hierarchy that holds a pin
proc region {pin} {
    global prefixes
    set head [lindex [split $pin /] 0]
    expr {$head in $prefixes && $head ne $pin ? $head : "top"}
}

# Pass on a tool message caught among a report's lines
proc tool_message {line} {
    if {[regexp {^\[(WARNING|INFO) } $line]} {
        puts "flat_timing: note: $line"
        return 1
    }
    return 0
}

# Count the unannotated and partly annotated drivers of each region
proc unannotated {} {
    with_output_to_variable text {
        report_parasitic_annotation -report_unannotated
    }
    set counts {}
    set stated {}
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            dict set stated $kind $count
        } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
            dict incr counts "$kind [region $pin]"
        } elseif {[string trim $line] ne "" && ![tool_message $line]} {
            problem "unparsed annotation line: $line"
        }
    }

    # Check the listed pins against the stated totals
    foreach kind {unannotated {partially unannotated}} {
        set listed 0
        dict for {key count} $counts {
            if {[string match "$kind *" $key]} {
                incr listed $count
            }
        }
        if {![dict exists $stated $kind] || [dict get $stated $kind] != $listed} {
            problem "annotation report states [expr {[dict exists $stated $kind] ? [dict get $stated $kind] : {no}}] $kind drivers and lists $listed"
        }
    }
    return $counts
}

# Sort the nets of a SPEF file by their driver: a port of the file's own scope,
# a partition instance (only in the top's file), another cell, or none
proc spef_drivers {file} {
    global prefixes
    set names {}
    set delimiter :
    set section ""
    set counts [dict create port 0 cell 0 none 0]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        switch -glob -- $line {
            {\*DELIMITER *} {
                set delimiter [lindex $line 1]
            }
            {\*NAME_MAP*} {
                set section map
            }
            {\*CONN*} {
                set section conn
                set driver none
            }
            {\*D_NET *} - {\*R_NET *} {
                set section ""
                set driver none
            }
            {\*CAP*} - {\*RES*} - {\*PORTS*} {
                set section ""
            }
            {\*END*} {
                dict incr counts $driver
                set section ""
            }
            default {
                if {$section eq "map"} {
                    if {[regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
                        dict set names $key $name
                    }
                } elseif {$section eq "conn" && $driver eq "none"} {
                    if {[regexp {^\*P\s+\S+\s+[IB]\M} $line]} {
                        set driver port
                    } elseif {[regexp {^\*I\s+(\S+)\s+[OB]\M} $line -> pin]} {
                        set instance [string range $pin 0 [string last $delimiter $pin]-1]
                        if {[dict exists $names $instance]} {
                            set instance [dict get $names $instance]
                        }
                        set driver [expr {$instance in $prefixes ? $instance : "cell"}]
                    }
                }
            }
        }
    }
    close $channel
    return $counts
}

# Count the nets that each file should annotate
set expected {}
if {$top_spef ne ""} {
    set drivers [spef_drivers $top_spef]
    dict set expected top [expr {[dict get $drivers port] + [dict get $drivers cell]}]
    puts "flat_timing: $top_spef holds nets driven by [join [lmap {kind count} $drivers {list $count $kind}] {, }]"
}
if {[llength $prefixes]} {
    set drivers [spef_drivers $partition_spef]
    puts "flat_timing: $partition_spef holds nets driven by [join [lmap {kind count} $drivers {list $count $kind}] {, }]"
    foreach prefix $prefixes {
        dict set expected $prefix [dict get $drivers cell]
    }
}

# Read the parasitics, each partition's file under its own instance
proc read_parasitics {} {
    global top_spef partition_spef prefixes problems
    if {$top_spef ne ""} {
        puts "flat_timing: reading $top_spef"
        if {[catch {read_spef $top_spef} message]} {
            problem "read_spef $top_spef failed: $message"
        }
    }
    foreach prefix $prefixes {
        puts "flat_timing: reading $partition_spef for $prefix"
        if {[catch {read_spef -path $prefix $partition_spef} message]} {
            problem "read_spef -path $prefix failed: $message"
        }
    }
    if {[llength $problems]} {
        finish
    }
}
set before [unannotated]
read_parasitics

# Find the first cells of each partition's clock trees
set tree_entries {}
foreach prefix $prefixes {
    foreach pin {core_clk scan_clk dqa_clk dqb_clk edc_clk} {
        set net [get_nets -quiet $prefix/$pin]
        if {![llength $net]} {
            problem "no net $prefix/$pin"
            continue
        }
        foreach leaf [get_pins -quiet -of_objects $net] {
            if {[region [get_full_name $leaf]] eq $prefix && [get_property $leaf direction] eq "input"} {
                lappend tree_entries $leaf
            }
        }
    }
}
if {[llength $problems]} {
    finish
}

# Read the constraints as sign-off does, with the tree built. The SDC counts the port budgets
# from the register nearest the mean clock arrival, and the top's SDC means the top's own
# registers, because its layout holds each partition as a block. The partitions' trees are
# cut while it is read, so that their registers take no part in that choice.
if {[llength $tree_entries]} {
    set_disable_timing $tree_entries
}
set ::clock_tree_built 1
puts "flat_timing: reading $::env(SDC) with the clock cut at [llength $tree_entries] partition tree inputs"
attempt read_sdc $::env(SDC)

# Check that no partition register saw a clock while the port references were chosen
set reached 0
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[region [get_full_name $pin]] ne "top"} {
            incr reached
        }
    }
}
if {$reached} {
    problem "$reached partition register clock pins were clocked while the SDC chose its port references"
}
if {[llength $tree_entries]} {
    unset_disable_timing $tree_entries
}
set_propagated_clock [all_clocks]

# Name the one clock that reaches a partition pin
proc pin_clock {pin} {
    set clocks [lmap clock [get_property [get_pins $pin] clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
        problem "$pin carries [expr {[llength $clocks] ? [join $clocks {, }] : {no clock}}], where one clock is needed"
        finish
    }
    return [lindex $clocks 0]
}

# Find pins under a partition, and stop where a pattern matches none
proc partition_pins {prefix patterns} {
    set pins {}
    foreach pattern $patterns {
        set found [get_pins -quiet $prefix/$pattern]
        if {![llength $found]} {
            problem "no pin matches $prefix/$pattern"
            finish
        }
        lappend pins {*}$found
    }
    return $pins
}

# Bound the paths between the clocks of two partition pins at 800 ps both ways, with no hold
# check. Where one clock reaches both pins, as scan_clk does in shift mode, the paths between
# the two trees stay timed, because one clock drives both trees in silicon too.
set crossings {}
set shared {}
proc mirror_crossing {prefix from to} {
    global crossings shared
    set first [pin_clock $prefix/$from]
    set second [pin_clock $prefix/$to]
    if {$first eq $second} {
        lappend shared [list $prefix $from $to]
        puts "flat_timing: $prefix/$from and $prefix/$to both carry $first, so the paths between their trees are timed"
        return
    }
    foreach {launch capture} [list $first $second $second $first] {
        set_max_delay 800 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
        lappend crossings [list $prefix $launch $capture]
    }
}

# Apply each partition's own exceptions under its instance, with the top's clocks in place of
# its own. Its PHY reset bounds need no copy, because the top's reset ports drive those pins
# through buffers alone and carry the same bound and hold cut. Its case analysis on test_mode,
# scan_en and scan_clk repeats the top's own, which reaches those pins through buffers as well.
set gray_buses {}
foreach prefix $prefixes {
    if {$mode eq "func"} {
        # Mirror the partition's functional clock crossings
        foreach pin {dqa_clk dqb_clk edc_clk} {
            mirror_crossing $prefix $pin core_clk
        }
    } else {
        # Mirror the partition's shift case analysis, which holds its PHY clocks and lanes still
        set_case_analysis 0 [partition_pins $prefix {dqa_clk dqb_clk edc_clk}]
        set_case_analysis 0 [partition_pins $prefix {dqa_valid dqa_data[*] dqb_valid dqb_data[*] edc_valid[*] edc_crc[*]}]

        # Mirror the partition's shift crossings between its scan_clk and core_clk trees
        mirror_crossing $prefix scan_clk core_clk
    }

    # Mirror the partition's Gray pointer bounds, the same in both modes
    foreach side {write read} {
        set registers [partition_pins $prefix u_buffer_*.${side}_code*/CLK]
        set synchronizers [partition_pins $prefix u_buffer_*.u_${side}_pointer_sync.stage1*/D]
        set_max_delay 400 -ignore_clock_latency -from $registers -to $synchronizers
        lappend gray_buses [list $prefix $side $registers $synchronizers]
    }
}

# Read the parasitics again, because a load that the SDC sets later is timed wrongly until then
read_parasitics

# Check that each file annotated every driver of its own region that its nets name.
# A partition's nets from its input ports are driven from the top, so they count there.
set after [unannotated]
foreach region [concat top $prefixes] {
    set was [expr {[dict exists $before "unannotated $region"] ? [dict get $before "unannotated $region"] : 0}]
    set now [expr {[dict exists $after "unannotated $region"] ? [dict get $after "unannotated $region"] : 0}]
    set partly [expr {[dict exists $after "partially unannotated $region"] ? [dict get $after "partially unannotated $region"] : 0}]
    set gained [expr {$was - $now}]
    if {![dict exists $expected $region]} {
        puts "flat_timing: parasitics $region: no file, $gained of $was drivers annotated from other files, $partly in part"
        continue
    }
    set nets [dict get $expected $region]
    puts "flat_timing: parasitics $region: $gained of $was drivers annotated, $partly in part, $nets expected"
    if {$nets == 0 || $gained < $nets} {
        problem "parasitics of $region annotate $gained drivers, and the file drives $nets nets"
    }
}

# Check that each mirrored crossing reaches only paths into, out of or inside its partition
foreach crossing $crossings {
    lassign $crossing prefix launch capture
    set ends 0
    set outside 0
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1] {
        incr ends
        if {[region [get_full_name [get_property $path startpoint]]] ne $prefix
                && [region [get_full_name [get_property $path endpoint]]] ne $prefix} {
            incr outside
        }
    }
    puts "flat_timing: mirrored $prefix $launch to $capture: $ends endpoints, $outside outside $prefix"
    if {$outside} {
        problem "the mirrored crossing $launch to $capture of $prefix reaches $outside endpoints outside it"
    }
}

# Check that every Gray pointer synchronizer ends a bounded path
foreach bus $gray_buses {
    lassign $bus prefix side registers synchronizers
    set bounded 0
    foreach pin $synchronizers {
        set path [lindex [find_timing_paths -from $registers -to $pin -path_delay max] 0]
        if {$path ne "" && [$path is_path_delay]} {
            incr bounded
        }
    }
    puts "flat_timing: mirrored $prefix $side pointers: $bounded of [llength $synchronizers] synchronizer inputs under the 400 ps bound"
    if {$bounded != [llength $synchronizers]} {
        problem "[expr {[llength $synchronizers] - $bounded}] $side pointer synchronizers of $prefix have no bounded path"
    }
}

# Check that the top's bound covers each partition's PHY reset pins, and that they have no hold check
set resets 0
foreach prefix $prefixes {
    foreach pin {dqa_rst_n dqb_rst_n edc_rst_n} {
        set through [get_pins $prefix/$pin]
        set path [lindex [find_timing_paths -through $through -path_delay max] 0]
        set start [expr {$path eq "" ? "" : [get_property $path startpoint]}]
        if {$path eq "" || ![$path is_path_delay] || ![get_property $start is_port]} {
            problem "no bound from a top port covers $prefix/$pin"
        } elseif {[llength [find_timing_paths -through $through -path_delay min]]} {
            problem "$prefix/$pin has a hold check"
        } else {
            incr resets
        }
    }
}
puts "flat_timing: exceptions mirrored under [llength $prefixes] partitions: [llength $crossings] crossing bounds,\
 [llength $gray_buses] Gray pointer bounds, [llength $shared] crossings left timed, $resets PHY reset pins under the top's bound"

# List the endpoints that no timing check reaches
with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints
}
set stated 0
set listed {}
foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> stated]} {
        continue
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
        lappend listed $pin
    } elseif {[string trim $line] ne "" && ![tool_message $line]} {
        problem "unparsed check_setup line: $line"
    }
}
if {$stated != [llength $listed]} {
    problem "check_setup counts $stated unconstrained endpoints and lists [llength $listed]"
}

# Keep those that no path bound covers either. The timer also lists an endpoint that only a
# set_max_delay reaches, such as a reset synchronizer under its crossing bound, and sign-off
# counts that one as constrained.
set unconstrained {}
set shown 0
foreach name $listed {
    set object [get_pins -quiet $name]
    if {![llength $object]} {
        set object [get_ports -quiet $name]
    }
    set path ""
    if {[llength $object] == 1 && [get_full_name $object] eq $name} {
        set path [lindex [find_timing_paths -to $object -path_delay max] 0]
    }
    if {$path ne "" && [$path is_path_delay] && abs([get_property $path slack]) < 1e20} {
        set note [format "bounded, %.1f ps from %s" [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    } else {
        lappend unconstrained $name
        set note "unconstrained"
    }
    if {[incr shown] <= 100} {
        puts "flat_timing:   $name  $note"
    }
}
if {$shown > 100} {
    puts "flat_timing:   and [expr {$shown - 100}] more"
}
dict set row unconstrained [llength $unconstrained]
puts "flat_timing: unconstrained endpoints [llength $unconstrained], and [expr {[llength $listed] - [llength $unconstrained]}] more under a path bound only"
if {[llength $unconstrained]} {
    problem "[llength $unconstrained] unconstrained endpoints"
}

# Report the worst slack of each path group
set groups [concat [lsort [lmap clock [all_clocks] {get_name $clock}]] {{path delay} asynchronous}]
foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    foreach group $groups {
        if {[catch {find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1} paths]
            || ![llength $paths]} {
            continue
        }
        puts [format "flat_timing: %-5s %-14s worst %8.1f ps" $check $group [get_property [lindex $paths 0] slack]]
    }
}

# Name a path's launching or capturing clock
proc clock_name {path property} {
    set clock [get_property $path $property]
    expr {$clock eq "" ? "none" : [get_name $clock]}
}

# Tell which partition pin a clock path comes in by, among those whose crossings stay timed
set entries {}
foreach item $shared {
    lassign $item prefix from to
    foreach pin [list $from $to] {
        set inside {}
        foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $prefix/$pin]] {
            if {[region [get_full_name $leaf]] eq $prefix} {
                lappend inside [get_full_name $leaf]
            }
        }
        if {![llength $inside]} {
            problem "no pin inside $prefix loads $prefix/$pin"
        }
        foreach leaf $inside {
            dict set entries $leaf [list $prefix $pin]
        }
    }
}
proc entry {path} {
    global entries
    if {$path in {"" NULL}} {
        return ""
    }
    foreach pin [$path pins] {
        set name [get_full_name $pin]
        if {[dict exists $entries $name]} {
            return [dict get $entries $name]
        }
    }
    return ""
}

# Tell whether a path runs between the two trees of such a partition
proc between_trees {path} {
    global entries
    if {![dict size $entries]} {
        return ""
    }
    set launch [entry [$path path]]
    set capture [entry [$path target_clk_path]]
    if {[llength $launch] && [llength $capture] && [lindex $launch 0] eq [lindex $capture 0]
            && [lindex $launch 1] ne [lindex $capture 1]} {
        return [lindex $launch 0]
    }
    return ""
}

# Describe a path on one line
proc describe {check path} {
    set prefix [between_trees $path]
    format "flat_timing: %-5s path %8.1f ps  from %s (%s)  to %s (%s)%s" $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [clock_name $path startpoint_clock] \
        [get_full_name [get_property $path endpoint]] [clock_name $path endpoint_clock] \
        [expr {$prefix eq "" ? "" : "  between the trees of $prefix"}]
}

# Sum up each check over every endpoint, keeping the worst failing path to each. A path
# object lasts only until the next search, so its figures are copied out at once.
set hold_failures {}
foreach delay {max min} check {setup hold} {
    set worst [worst_slack -$delay]
    set total [total_negative_slack -$delay]
    set failing {}
    foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        if {$slack >= 0 || ([dict exists $failing $endpoint] && [dict get $failing $endpoint slack] <= $slack)} {
            continue
        }
        dict set failing $endpoint [dict create pin [get_property $path endpoint] slack $slack \
            start [get_full_name [get_property $path startpoint]] launch [clock_name $path startpoint_clock] \
            capture [clock_name $path endpoint_clock] trees [between_trees $path]]
    }
    if {abs($worst) > 1e20} {
        problem "no $check paths are timed"
        continue
    }

    # Count the failures between two clocks and between the two trees of a partition
    set crossing 0
    set by_partition {}
    dict for {endpoint failure} $failing {
        if {[dict get $failure launch] ne [dict get $failure capture]} {
            incr crossing
        }
        if {[dict get $failure trees] ne ""} {
            dict incr by_partition [dict get $failure trees]
        }
    }
    set trees [tcl::mathop::+ 0 {*}[dict values $by_partition]]
    dict set row $check [format %.1f $worst]
    dict set row ${check}_tns [format %.1f $total]
    dict set row ${check}_failing [dict size $failing]
    puts [format "flat_timing: %-5s worst %8.1f ps  TNS %9.1f ps  failing endpoints %d, %d of them between two clocks, %d between the two trees of a partition" \
        $check $worst $total [dict size $failing] $crossing $trees]
    foreach prefix [lsort [dict keys $by_partition]] {
        puts "flat_timing: $check failures between the two trees of $prefix: [dict get $by_partition $prefix]"
    }
    if {$check eq "hold"} {
        dict set row trees $trees
    }

    # Leave shift hold to the sorting below, which sets aside what shift never captures
    if {$check eq "hold" && $mode eq "shift"} {
        set hold_failures $failing
        if {$worst < 0 && ![dict size $failing]} {
            problem "hold slack [format %.1f $worst] ps, and no failing endpoint was found"
        }
    } elseif {$worst < 0} {
        problem "$check slack [format %.1f $worst] ps"
    }

    # Name the worst three paths
    foreach path [lrange [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 3 -endpoint_path_count 1] 0 2] {
        puts [describe $check $path]
    }
}
if {$mode ne "shift"} {
    dict set row counted [dict get $row hold]
}

# Name the registers that the port budgets count from, on the worst hold paths of the ports.
# The SDC has to have taken them among the top's own registers.
proc port_reference {args} {
    with_output_to_variable text {
        report_checks {*}$args -path_delay min -format full_clock_expanded
    }
    set candidate ""
    foreach line [split $text \n] {
        if {[regexp {clock \S+ \((rise|fall) edge\)} $line]} {
            set candidate ""
        } elseif {[regexp {^\s*(-?[\d.]+\s+)+[v^]\s+(\S+)\s+\(\S+\)$} $line -> delay pin]} {
            set candidate $pin
        } elseif {[regexp {(input|output) external delay} $line]} {
            return $candidate
        }
    }
    return ""
}
set references {}
foreach {side option ports} [list input -from [all_inputs] output -to [all_outputs]] {
    set sampled {}
    foreach path [find_timing_paths $option $ports -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
        lappend sampled [get_property $path [expr {$side eq "input" ? "startpoint" : "endpoint"}]]
    }
    foreach port [lsort -unique $sampled] {
        set reference [port_reference $option $port]
        if {$reference ne ""} {
            dict lappend references $reference "$side [get_full_name $port]"
        }
    }
}
dict for {reference ports} $references {
    puts "flat_timing: port reference [region $reference] $reference, for [llength $ports] of the sampled ports ([lindex $ports 0] among them)"
    if {[region $reference] ne "top"} {
        problem "the budgets of [join $ports {, }] count from $reference, a register of [region $reference]"
    }
}
if {![dict size $references]} {
    puts "flat_timing: port reference none among the ports sampled"
}

# Gather what a driver reaches through buffers and inverters: the SI pins of flops and the top's outputs
proc scan_loads {driver} {
    global flops
    set found {}
    set passed {}
    set pending [list $driver]
    while {[llength $pending]} {
        set net [get_nets -quiet -of_objects [lindex $pending end]]
        set pending [lrange $pending 0 end-1]
        if {![llength $net]} {
            continue
        }
        set iterator [[lindex $net 0] connected_pin_iterator]
        while {[$iterator has_next]} {
            set load [$iterator next]
            if {[$load is_top_level_port]} {
                if {[get_property $load direction] eq "output"} {
                    lappend found port [get_full_name $load]
                }
                continue
            }
            if {[get_property $load direction] ne "input"} {
                continue
            }
            set cell [$load instance]
            if {[dict exists $flops $cell]} {
                if {[get_property $load lib_pin_name] eq "SI"} {
                    lappend found flop $cell
                }
            } elseif {![dict exists $passed $cell]} {
                set master [get_lib_cells -of_objects $cell]
                if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
                    dict set passed $cell 1
                    lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
                }
            }
        }
        $iterator finish
    }
    return $found
}

# Tell whether a flop's SE pin is held at 1 in this mode
proc scan_enabled {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "SE"} {
            if {[catch {sta::pin_sim_logic_value $pin} value]} {
                problem "the logic value of [get_full_name $pin] can't be read: $value"
                return 0
            }
            return [expr {$value eq "1"}]
        }
    }
    return 0
}

# Sort a shift-mode hold endpoint by what the chains do with it, giving its class and chain
proc shift_class {pin} {
    global scan_outputs chain_of registers
    if {[$pin is_top_level_port]} {
        set endpoint [get_full_name $pin]
        if {[dict exists $scan_outputs $endpoint]} {
            return [list shift [dict get $scan_outputs $endpoint]]
        }
        return {other -}
    }
    set cell [$pin instance]
    set name [get_property $pin lib_pin_name]
    if {[dict exists $chain_of $cell]} {
        set chain [dict get $chain_of $cell]
        if {$name eq "SI"} {
            return [list shift $chain]
        } elseif {$name eq "D" && [scan_enabled $cell]} {
            return [list idle $chain]
        }
        return [list other $chain]
    } elseif {[dict exists $registers $cell]} {
        return {capture -}
    }
    return {other -}
}

if {$mode eq "shift"} {
    # Trace the chains from the top's inputs. A flop is on a chain when the chain drives its
    # SI pin, and the ports that the last flop of a chain reaches are its scan outputs.
    set flops {}
    foreach cell [all_registers -edge_triggered -cells] {
        dict set flops $cell 1
    }
    set chain_of {}
    set lengths {}
    set successors {}
    set outputs_of {}
    foreach port [all_inputs] {
        set head [get_full_name $port]
        set work [list [list "" $port]]
        while {[llength $work]} {
            lassign [lindex $work end] from driver
            set work [lrange $work 0 end-1]
            foreach {kind load} [scan_loads $driver] {
                if {$kind eq "port"} {
                    if {$from ne ""} {
                        dict lappend outputs_of $from $load
                    }
                    continue
                }
                if {$from ne ""} {
                    dict incr successors $from
                }
                if {![dict exists $chain_of $load]} {
                    dict set chain_of $load $head
                    dict incr lengths $head
                    foreach output [get_pins -of_objects $load -filter "direction == output"] {
                        lappend work [list $load $output]
                    }
                }
            }
        }
    }
    set scan_outputs {}
    dict for {flop head} $chain_of {
        if {![dict exists $successors $flop] && [dict exists $outputs_of $flop]} {
            foreach port [dict get $outputs_of $flop] {
                dict set scan_outputs $port $head
            }
        }
    }
    puts "flat_timing: scan chains [dict size $lengths], [dict size $chain_of] of [dict size $flops] edge-triggered registers on them, [dict size $scan_outputs] scan outputs"

    # Check that the scan shift simulation passed on the same chains as traced here, because
    # it backs setting D pins aside
    set evidence [setting SCAN_EVIDENCE]
    set doubt ""
    set simulated ""
    if {$evidence eq ""} {
        set doubt "SCAN_EVIDENCE names no scan shift simulation"
    } elseif {![file readable $evidence/sim.log] || ![file readable $evidence/chains.txt]} {
        set doubt "$evidence holds no sim.log and chains.txt of a scan shift simulation"
    } else {
        set channel [open $evidence/sim.log]
        foreach line [split [read $channel] \n] {
            regexp {^scan_shift: PASS, (\d+) flops on (\d+) chains$} $line -> simulated
        }
        close $channel
        set channel [open $evidence/chains.txt]
        set listed {}
        foreach line [split [string trim [read $channel]] \n] {
            if {![regexp {^(\d+) (\d+) [01]$} $line -> chain count]} {
                set doubt "unparsed line in $evidence/chains.txt: $line"
                break
            }
            dict set listed $chain $count
        }
        close $channel
        if {$doubt eq "" && $simulated eq ""} {
            set doubt "the scan shift simulation in $evidence did not pass"
        }
        if {$doubt eq "" && ($simulated != [dict size $chain_of] || [dict size $listed] != [dict size $lengths])} {
            set doubt "the scan shift simulation in $evidence passed $simulated flops on [dict size $listed] chains, and [dict size $chain_of] flops on [dict size $lengths] chains are traced here"
        }
        dict for {chain count} [expr {$doubt eq "" ? $listed : {}}] {
            set traced [expr {[dict exists $lengths "scan_in\[$chain\]"] ? [dict get $lengths "scan_in\[$chain\]"] : 0}]
            if {$traced != $count} {
                set doubt "chain $chain holds $count flops in the scan shift simulation in $evidence and $traced here"
                break
            }
        }
    }
    if {$doubt eq ""} {
        puts "flat_timing: evidence: the scan shift simulation in $evidence passed, $simulated flops on [dict size $listed] chains, the same chains as traced here"
    } else {
        puts "flat_timing: evidence: none, because $doubt"
    }

    # Sort the failing hold endpoints. The SI pin of a chain flop and a scan output end a shift
    # path. A chain flop ignores its D pin while its SE pin is held at 1. A register off the
    # chains captures in shift. Any other pin counts as well.
    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers $cell 1
    }
    set classes [dict create shift 0 idle 0 capture 0 other 0]
    set sorted {}
    dict for {endpoint failure} $hold_failures {
        lassign [shift_class [dict get $failure pin]] class chain
        dict incr classes $class
        lappend sorted [list [dict get $failure slack] $class $endpoint [dict get $failure start] $chain \
            [expr {[dict get $failure trees] eq "" ? "-" : [dict get $failure trees]}]]
    }
    set sorted [lsort -real -index 0 $sorted]
    set aside [expr {$doubt eq "" ? [dict get $classes idle] : 0}]
    set counted [expr {[dict size $hold_failures] - $aside}]
    set unproven [expr {[dict get $classes idle] - $aside}]
    dict set row classes [join [dict values $classes] /]
    dict set row aside $aside
    puts "flat_timing: shift hold: [dict size $hold_failures] failing endpoints, [dict get $classes shift] on shift paths,\
 [dict get $classes idle] on D pins of scan flops, [dict get $classes capture] on registers off the chains, [dict get $classes other] others"

    # List every failing endpoint in the report and the log
    set hold_report [setting HOLD_REPORT]
    if {$hold_report eq ""} {
        problem "HOLD_REPORT names no file for the failing endpoints"
    } elseif {[catch {
        set header [expr {![file exists $hold_report] || [file size $hold_report] == 0}]
        set out [open $hold_report a]
        if {$header} {
            puts $out [format "%-6s  %-7s  %-6s  %8s  %-13s  %-10s  %s  %s" corner class action slack chain trees endpoint start]
        }
        foreach item $sorted {
            lassign $item slack class endpoint start chain trees
            set action [expr {$class eq "idle" && $aside ? "aside" : "fails"}]
            puts $out [format "%-6s  %-7s  %-6s  %8.1f  %-13s  %-10s  %s  %s" $corner $class $action $slack $chain $trees $endpoint $start]
        }
        close $out
    } message]} {
        problem "the failing endpoints can't be written to $hold_report: $message"
    }
    foreach item $sorted {
        lassign $item slack class endpoint start chain trees
        set action [expr {$class eq "idle" && $aside ? "aside" : "fails"}]
        puts [format "flat_timing:   %-5s %-7s %8.1f ps  %s  from %s" $action $class $slack $endpoint $start]
    }

    # Give the reason for every endpoint set aside, or count the D pins too where no evidence holds
    if {$doubt eq ""} {
        puts "flat_timing: set aside: $aside hold failures on the D pins of scan flops, named above and in $hold_report,\
 and the passing D pins of chain flops too. Each of these flops is on a chain, which drives its SI pin, and its SE pin\
 is held at 1 in shift mode, so the flop takes SI and never captures D while scan_en is 1. The evidence is the\
 gate-level scan shift simulation of checks-scan-top (scripts/scan_shift.sh) in $evidence, which shifted through\
 all $simulated flops of these chains and passed."
    }
    if {$unproven} {
        puts "flat_timing: $unproven hold failures on the D pins of scan flops count, because there is no evidence to set them aside"
    }
    if {$counted} {
        problem "$counted shift hold failures count: [dict get $classes shift] on shift paths,\
 [dict get $classes capture] on registers off the chains, [dict get $classes other] others, $unproven on D pins with no evidence"
    }

    # Find the worst D-pin slack set aside and the worst slack that counts. Every D pin of a
    # chain flop is set aside whatever its slack, and the timer can't filter by pin, so the
    # slack window widens until an endpoint of another kind turns up in it.
    set proven [expr {$doubt eq ""}]
    set aside_worst {}
    set counted_worst {}
    set window 0
    while {![llength $counted_worst] || ($proven && ![llength $aside_worst])} {
        foreach path [find_timing_paths -path_delay min -sort_by_slack -slack_max $window \
                -group_path_count 1000000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            lassign [shift_class $pin] class chain
            set item [list [get_property $path slack] $pin [get_full_name [get_property $path startpoint]] $class $chain]
            if {$class eq "idle" && $proven} {
                if {![llength $aside_worst]} {
                    set aside_worst $item
                }
            } elseif {![llength $counted_worst]} {
                set counted_worst $item
            }
        }
        if {$window >= 10000} {
            break
        }
        set window [expr {$window ? $window * 4 : 10}]
    }
    dict set row aside_worst -
    if {[llength $aside_worst]} {
        lassign $aside_worst slack pin start
        dict set row aside_worst [format %.1f $slack]
        puts [format "flat_timing: hold  aside worst   %8.1f ps at %s from %s, a D pin of a chain flop" \
            $slack [get_full_name $pin] $start]
    } elseif {$proven} {
        puts "flat_timing: hold  aside worst none, no D pin of a chain flop has a hold path"
    }
    dict set row counted -
    if {[llength $counted_worst]} {
        lassign $counted_worst slack pin start class chain
        dict set row counted [format %.1f $slack]
        if {[$pin is_top_level_port]} {
            set kind "a port"
        } else {
            set kind "pin [get_property $pin lib_pin_name] of a [get_property [$pin instance] ref_name]"
        }
        puts [format "flat_timing: hold  counted worst %8.1f ps at %s from %s, %s, class %s, chain %s" \
            $slack [get_full_name $pin] $start $kind $class $chain]
    } else {
        problem "no hold path in shift mode counts within a slack of $window ps"
    }
}

# Insertion of a clock pin, midway between early and late as sign-off counts it
proc insertion {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
        return ""
    }
    expr {($early + $late) / 2.0}
}
proc spread {values} {
    list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]
}

# Sort the clock pins of the core clock into registers by region and register files.
# Shift mode drives every clock root from scan_clk, so that clock stands in for core_clk there.
set clock core_clk
if {![llength [get_clocks -quiet core_clk]]} {
    set clock scan_clk
}
dict set row clock $clock
set by_region {}
set file_values {}
set unclocked 0
foreach pin [all_registers -clock $clock -clock_pins] {
    set value [insertion $pin]
    if {$value eq ""} {
        incr unclocked
        continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match fakeregfile_* $master] && ![string match ICG* $master]} {
        dict lappend by_region [region [get_full_name $pin]] $value
    }
}

# Take both clock pins of each register file, because only the read clock launches data
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {$clock ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
            continue
        }
        set value [insertion $pin]
        if {$value eq ""} {
            incr unclocked
        } else {
            lappend file_values $value
        }
    }
}
if {$unclocked} {
    problem "$unclocked clock pins of $clock have no arrival"
}

# Report the insertion of each region, then of all registers together
set all_values {}
foreach region [concat top $prefixes] {
    if {![dict exists $by_region $region]} {
        problem "no registers of $clock in $region"
        continue
    }
    set values [dict get $by_region $region]
    lappend all_values {*}$values
    lassign [spread $values] low mean high
    puts [format "flat_timing: clock %s %-10s registers %5d  insertion min %6.1f mean %6.1f max %6.1f ps" \
        $clock $region [llength $values] $low $mean $high]
}
if {[llength $all_values]} {
    lassign [spread $all_values] low mean high
    dict set row registers [llength $all_values]
    dict set row insertion [format %.1f/%.1f/%.1f $low $mean $high]
    puts [format "flat_timing: clock %s all registers %5d  insertion min %6.1f mean %6.1f max %6.1f ps  spread %5.1f ps" \
        $clock [llength $all_values] $low $mean $high [expr {$high - $low}]]
}

# Check the core clock's insertion and skew at the registers of every level against their targets.
# The register files are left out, because their clock leads the registers' on purpose.
if {$mode eq "func"} {
    set core_insertion_target [setting CORE_INSERTION_TARGET]
    set core_skew_target [setting CORE_SKEW_TARGET]
    if {![string is double -strict $core_insertion_target] || ![string is double -strict $core_skew_target]} {
        problem "CORE_INSERTION_TARGET '$core_insertion_target' and CORE_SKEW_TARGET '$core_skew_target' must both be numbers of ps"
    } elseif {![llength $all_values]} {
        problem "no register of $clock to hold against its insertion and skew targets"
    } else {
        set core_check [format "clock %s through the hierarchy: insertion %.1f ps and skew %.1f ps, against %s ps and %s ps" \
            $clock $high [expr {$high - $low}] $core_insertion_target $core_skew_target]
        if {$high <= $core_insertion_target && $high - $low <= $core_skew_target} {
            puts "flat_timing: $core_check, met"
        } else {
            problem $core_check
        }
    }
}

# Report the register files' clock offset beside the registers
if {[llength $file_values] && [llength $all_values]} {
    lassign [spread $file_values] file_low file_mean file_high
    dict set row files [format %.1f/%.1f/%.1f $file_low $file_mean $file_high]
    dict set row lead [format %.1f [expr {$mean - $file_mean}]]
    puts [format "flat_timing: clock %s register files %3d pins  insertion min %6.1f mean %6.1f max %6.1f ps  lead on registers %6.1f ps" \
        $clock [llength $file_values] $file_low $file_mean $file_high [expr {$mean - $file_mean}]]
} else {
    puts "flat_timing: clock $clock reaches no register file"
}

# Measure each PHY clock from its top port at the registers it reaches through the hierarchy
if {$mode eq "func"} {
    set phy_report [setting PHY_REPORT]
    set insertion_target [setting PHY_INSERTION_TARGET]
    set skew_target [setting PHY_SKEW_TARGET]
    set targets [expr {[string is double -strict $insertion_target] && [string is double -strict $skew_target]}]
    if {!$targets} {
        problem "PHY_INSERTION_TARGET '$insertion_target' and PHY_SKEW_TARGET '$skew_target' must both be numbers of ps"
    }
    set phy_rows {}
    foreach prefix $prefixes {
        foreach lane {dqa dqb edc} {
            set phy_clock [pin_clock $prefix/${lane}_clk]
            set sources [lmap source [get_property [get_clocks $phy_clock] sources] {get_full_name $source}]
            set values {}
            set unread 0
            foreach pin [all_registers -clock $phy_clock -clock_pins] {
                set master [get_property [get_cells -of_objects $pin] ref_name]
                if {[string match fakeregfile_* $master] || [string match ICG* $master]} {
                    continue
                }
                set value [insertion $pin]
                if {$value eq ""} {
                    incr unread
                } else {
                    lappend values $value
                }
            }

            # Judge the clock, which fails with no register or an arrival that can't be read
            set figures {- - -}
            set skew -
            set verdict FAIL
            if {$sources ne $phy_clock || [llength [get_ports -quiet $phy_clock]] != 1} {
                problem "$prefix/${lane}_clk carries $phy_clock, whose source is [join $sources {, }] and not a top port of that name"
            } elseif {$unread} {
                problem "$phy_clock: $unread register clock pins have no arrival"
            } elseif {![llength $values]} {
                problem "$phy_clock reaches no register"
            } else {
                set figures [spread $values]
                lassign $figures low mean high
                set skew [expr {$high - $low}]
                if {$targets && $high <= $insertion_target && $skew <= $skew_target} {
                    set verdict PASS
                } elseif {$targets} {
                    problem [format "%s insertion %.1f ps and skew %.1f ps, against %s ps and %s ps" \
                        $phy_clock $high $skew $insertion_target $skew_target]
                }
                set figures [lmap figure $figures {format %.1f $figure}]
                set skew [format %.1f $skew]
            }
            set line [format "%-6s  %-12s  %9d  %7s  %7s  %7s  %6s  %-7s  %s" $corner $phy_clock [llength $values] \
                {*}$figures $skew $insertion_target/$skew_target $verdict]
            lappend phy_rows $line
            puts "flat_timing: clock $line"
        }
    }

    # Append the rows to the PHY clock table
    if {$phy_report eq ""} {
        problem "PHY_REPORT names no file for the PHY clock table"
    } elseif {[catch {
        set header [expr {![file exists $phy_report] || [file size $phy_report] == 0}]
        set out [open $phy_report a]
        if {$header} {
            puts $out "# min, mean and max: propagated arrival from the top's clock port at the clock pins of the registers\
 it reaches, each midway between early and late. Insertion is max, skew is max minus min, target is insertion/skew, in ps."
            puts $out [format "%-6s  %-12s  %9s  %7s  %7s  %7s  %6s  %-7s  %s" \
                corner clock registers "min" "mean" "max" skew target verdict]
        }
        puts $out [join $phy_rows \n]
        close $out
    } message]} {
        problem "the PHY clock rows can't be written to $phy_report: $message"
    }
}

finish
