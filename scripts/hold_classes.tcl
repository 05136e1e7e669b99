# Hold buffer timing session

set mode $::env(MODE)
set corner $::env(CORNER)
set session "$mode $corner"
puts "hold_classes: $session session"

# Stop with a verdict
proc fail {text} {
    global session
    puts "hold_classes: problem: $text"
    puts "FAIL hold_classes: $session"
    exit 1
}

# Run a loading step, and stop at its error
proc attempt {args} {
    if {[catch {uplevel 1 $args} message]} {
        fail "[lindex $args 0] failed: $message"
    }
}

# Check that every input exists
set inputs [concat $::env(LEFS) $::env(LIBS) $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(ENDPOINTS) $::env(BUFFERS)]
foreach file $inputs {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
file delete -force $::env(WITH_JSON) $::env(WITHOUT_JSON) $::env(SLACKS)

# Read the libraries of this corner and the routed netlist
foreach lef $::env(LEFS) {
    attempt read_lef $lef
}
foreach lib $::env(LIBS) {
    attempt read_liberty $lib
}
puts "hold_classes: reading $::env(NETLIST)"
attempt read_verilog $::env(NETLIST)
attempt link_design $::env(TOP)

# Count the drivers that no parasitics annotate
proc unannotated {} {
    with_output_to_variable text {
        report_parasitic_annotation
    }
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        fail "unparsed annotation report: [string trim $text]"
    }
    return $count
}

# Read the parasitics before the constraints, because the SDC picks the register that its
# port budgets count from by the propagated clock arrival when it is read
set drivers [unannotated]
puts "hold_classes: reading $::env(SPEF)"
attempt read_spef $::env(SPEF)
set left [unannotated]
puts "hold_classes: parasitics annotate [expr {$drivers - $left}] of $drivers drivers"

# Allow 1% of the drivers without parasitics, for tie cells and unloaded outputs
if {$left > 0.01 * $drivers} {
    fail "$left of $drivers drivers have no parasitics from $::env(SPEF)"
}

# Read the constraints as sign-off does, with the tree built
set ::clock_tree_built 1
puts "hold_classes: reading $::env(SDC)"
attempt read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Find each endpoint, and check that it sits on a net of the traced name
set endpoints {}
set count 0
set channel [open $::env(ENDPOINTS)]
while {[gets $channel line] >= 0} {
    set names [lassign [regexp -all -inline {\S+} $line] name]
    incr count
    if {[string first / $name] < 0} {
        set object [get_ports -quiet $name]
    } else {
        set object [get_pins -quiet $name]
    }
    if {[llength $object] != 1 || [get_full_name $object] ne $name} {
        close $channel
        fail "endpoint $name found [llength $object] times in the netlist"
    }
    set net [get_full_name [get_nets -of_objects $object]]
    if {$net ni $names} {
        close $channel
        fail "endpoint $name sits on net $net, and the trace reached it on [join $names {, }]"
    }
    lappend endpoints $object
}
close $channel
if {!$count} {
    fail "$::env(ENDPOINTS) lists no endpoint"
}
puts "hold_classes: $count endpoints found on their traced nets"

# Write the worst min path to each endpoint as JSON
proc write_paths {file} {
    global endpoints
    set paths [expr {2 * [llength $endpoints] + 100}]
    if {[catch {
        report_checks -path_delay min -to $endpoints -group_path_count $paths -endpoint_path_count 1 \
            -unconstrained -format json > $file
    } message]} {
        fail "report_checks to $file failed: $message"
    }
    if {![file exists $file] || [file size $file] == 0} {
        fail "report_checks wrote no paths to $file"
    }
    puts "hold_classes: paths written to $file"
}
write_paths $::env(WITH_JSON)

# Read a timing property of an endpoint, with a dash where it is infinite
proc figure {object property} {
    set value [get_property $object $property]
    expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.3f $value] : "-"}
}

# Keep each endpoint's min slack and whether any arrival reaches it, so that an
# endpoint left out of the report can be told from one that the report lost
set figures {}
foreach object $endpoints {
    set arrivals [lmap property {arrival_min_rise arrival_min_fall} {figure $object $property}]
    set arrived [expr {$arrivals ne {- -}}]
    lappend figures [list [get_full_name $object] $arrived [figure $object slack_min]]
}

# Take the hold buffers' own delay out, input to output, and time again.
# Wire delays and the loads that the buffers put on their drivers stay as routed.
set buffers 0
set channel [open $::env(BUFFERS)]
while {[gets $channel name] >= 0} {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1 || [get_full_name $cell] ne $name} {
        close $channel
        fail "hold buffer $name found [llength $cell] times in the netlist"
    }
    set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $input] != 1 || [llength $output] != 1} {
        close $channel
        fail "$name is no buffer: [llength $input] inputs and [llength $output] outputs"
    }
    set_assigned_delay -cell -from $input -to $output 0
    incr buffers
}
close $channel
if {!$buffers} {
    fail "$::env(BUFFERS) lists no hold buffer"
}
puts "hold_classes: $buffers hold buffers set to zero delay"
write_paths $::env(WITHOUT_JSON)

# Write the figures with the slack without the buffers beside them
set out [open $::env(SLACKS) w]
puts $out "# endpoint, 1 where an arrival reaches it, min slack with and without the hold buffers (ps)"
foreach row $figures object $endpoints {
    puts $out "[join $row { }] [figure $object slack_min]"
}
close $out
puts "hold_classes: endpoint slacks written to $::env(SLACKS)"

puts "PASS hold_classes: $session"
