# Hand-off read-back in the timer

set level $::env(LEVEL)
set mode $::env(MODE)
set views $::env(VIEWS)
set netlist $views/$level.v
set spef $views/$level.spef
set handoff_sdc $views/$level.$mode.sdc
set project_sdc $::env(PROJECT_SDC)
set slow_libs $::env(SLOW_LIBS)
set fast_libs $::env(FAST_LIBS)
set table $::env(TABLE)
set problems {}
puts "handoff_read: $level $mode mode, views in $views"

# Record a failure and go on
proc problem {text} {
    global problems
    lappend problems $text
    if {[llength $problems] <= 30} {
        puts "handoff_read: problem: $text"
    }
}

# Give the verdict of this session
proc finish {} {
    global problems level mode
    if {[llength $problems] > 30} {
        puts "handoff_read: and [expr {[llength $problems] - 30}] more problems"
    }
    set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
    puts "$verdict handoff_read: $level $mode"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Check that every view is there
foreach file [lsort -unique [concat $netlist $spef $handoff_sdc $project_sdc $slow_libs $fast_libs]] {
    if {![file isfile $file] || [file size $file] == 0} {
        problem "missing or empty view $file"
    }
}
if {[llength $problems]} {
    finish
}

# Run a step and judge every line that it printed. Only the warnings listed
# in allowed pass, and they are counted.
array set allowed_seen {}
proc step {label body {allowed {}}} {
    global allowed_seen
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $body} message]
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^Warning (\d+):} $line -> id] && $id in $allowed} {
            incr allowed_seen($id)
            continue
        }
        if {[regexp {^(Warning|Error)} $line]} {
            problem "$label: $line"
        } else {
            problem "$label: unparsed line: $line"
        }
    }
    if {$failed} {
        problem "$label failed: $message"
    }
}

# Read the libraries, each file once. The ASAP7 Liberty files give warnings
# 1111 and 1212 on their own arcs, because the FF files hold a later release
# (250407) with arcs that the SS files lack. These are counted and let pass.
foreach lib [lsort -unique [concat $slow_libs $fast_libs]] {
    step "read_liberty [file tail $lib]" {read_liberty $lib} {1111 1212}
}
foreach id [lsort [array names allowed_seen]] {
    puts "handoff_read: the libraries gave warning $id $allowed_seen($id) times, let pass"
}

# Read the netlist and the parasitics
step "read_verilog [file tail $netlist]" {read_verilog $netlist}
step "link_design $level" {link_design $level}
step "read_spef [file tail $spef]" {read_spef -name routed $spef}
if {[llength $problems]} {
    finish
}

# Define both corners for each SDC in a mode of its own, and read it with the
# tree built. The hand-off SDC goes first, because once sdc.tcl is sourced it
# refuses a second input delay with a reference pin on any port, in any mode.
# It then measures latency over the scenes of both modes, which see the same
# clocks, so its pick is that of a session of its own.
set ::clock_tree_built 1
foreach {name sdc} [list handoff $handoff_sdc project $project_sdc] {
    puts "handoff_read: reading $sdc as $name"
    set_mode $name
    step "scenes of $name" {
        define_scene ${name}_ss -mode $name -liberty $slow_libs -spef routed
        define_scene ${name}_ff -mode $name -liberty $fast_libs -spef routed
    } {1111}
    step "read_sdc $name" {read_sdc -mode $name $sdc}
    set_propagated_clock [all_clocks]
}

# Check the annotation. A driver with no SPEF net passes only where its net
# has no load, as for an unused adder output.
sta::redirect_string_begin
set failed [catch {report_parasitic_annotation -report_unannotated} message]
set text [sta::redirect_string_end]
if {$failed} {
    problem "report_parasitic_annotation failed: $message"
}
set kind ""
set stated {}
set listed {}
set dangling 0
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        dict set stated $kind $count
    } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
        dict incr listed $kind
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : ""}]
        set loads [expr {[llength $net] == 1 ? [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] : -1}]
        if {$kind eq "unannotated" && $loads == 1} {
            incr dangling
        } else {
            problem "$kind driver $name, whose net has [expr {$loads < 0 ? {no single} : $loads - 1}] loads"
        }
    } elseif {[string trim $line] ne ""} {
        problem "unparsed annotation line: $line"
    }
}
foreach kind {unannotated {partially unannotated}} {
    set count [expr {[dict exists $listed $kind] ? [dict get $listed $kind] : 0}]
    if {![dict exists $stated $kind] || [dict get $stated $kind] != $count} {
        problem "the annotation report states [expr {[dict exists $stated $kind] ? [dict get $stated $kind] : {no}}] $kind drivers and lists $count"
    }
}
puts "handoff_read: parasitics: $dangling drivers without a load are not in the SPEF, [llength $problems] problems"
if {[llength $problems]} {
    finish
}

# Compare the picks of sdc.tcl in this session with the hand-off's pins
set picks {}
foreach key [array names ::clock_arrival::chosen] {
    set comma [string first , $key]
    dict set picks [string range $key 0 $comma-1] [string range $key $comma+1 end]
}
set input [open $handoff_sdc]
set text [read $input]
close $input
set written {}
foreach {match clock pin} [regexp -all -inline {\-clock (\w+) -reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
    dict set written $clock $pin
}
if {[regexp {\nset reference_pins \{\n(.*?)\n\}} $text -> rows]} {
    foreach {clock pin} $rows {
        dict set written $clock $pin
    }
}
foreach clock [lsort [dict keys $picks]] {
    set pin [dict get $picks $clock]
    if {![dict exists $written $clock]} {
        problem "the hand-off SDC gives $clock no reference pin, and the project's SDC picks $pin"
    } elseif {[dict get $written $clock] ne $pin} {
        problem "the hand-off SDC gives $clock [dict get $written $clock], and the project's SDC picks $pin"
    }
}
if {[dict size $written] != [dict size $picks]} {
    problem "the hand-off SDC names [dict size $written] reference pins, and the project's SDC picks [dict size $picks]"
}
puts "handoff_read: reference pins, [dict size $picks] picked by the project's SDC in this session, [dict size $written] in the hand-off SDC"

# Time both modes at both corners and compare
set output [open $table a]
foreach corner {ss ff} {
    set slacks {}
    foreach name {handoff project} {
        foreach {check delay} {setup max hold min} {
            set slack [sta::worst_slack -$delay -scene ${name}_$corner]
            if {![string is double -strict $slack] || abs($slack) > 1e20} {
                problem "$name $check at $corner has no worst slack ($slack)"
                set slack ""
            }
            dict set slacks $name $check $slack
        }
    }
    set values [concat {*}[dict values [dict get $slacks handoff]] {*}[dict values [dict get $slacks project]]]
    if {[llength $values] == 4} {
        set difference [expr {max(abs([dict get $slacks handoff setup] - [dict get $slacks project setup]),
            abs([dict get $slacks handoff hold] - [dict get $slacks project hold]))}]
        set verdict [expr {$difference <= 1.0 ? "agree" : "differ"}]
    } else {
        set difference ""
        set verdict "no path"
    }
    if {$verdict eq "differ"} {
        problem "$corner slacks of the two SDCs differ by $difference ps"
    }
    set cells {}
    foreach {value digits} [list [dict get $slacks handoff setup] 2 [dict get $slacks project setup] 2 \
            [dict get $slacks handoff hold] 2 [dict get $slacks project hold] 2 $difference 3] {
        if {$value eq ""} {
            lappend cells -
        } else {
            lappend cells [format %.${digits}f $value]
        }
    }
    set row [format "%-12s %-5s %-6s %10s %10s %10s %10s %10s  %s" $level $mode [string toupper $corner] {*}$cells $verdict]
    puts "handoff_read: $row"
    puts $output $row
}
close $output

finish
