# Gray pointer skew and delay

set corner $::env(CORNER)
set table $::env(TABLE)
set prefixes [expr {[info exists ::env(PREFIXES)] ? $::env(PREFIXES) : {{}}}]

# Limits in ps
set skew_limit 100.0
set delay_limit 800.0
set loop_bound 400.0

# Read the libraries of this corner
puts "gray_skew: $corner corner"
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# Read the routed partition, or the top with its partitions flat
if {[info exists ::env(DATABASE)]} {
    puts "gray_skew: reading $::env(DATABASE)"
    read_db $::env(DATABASE)
} else {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    foreach netlist $::env(NETLISTS) {
        puts "gray_skew: reading $netlist"
        read_verilog $netlist
    }
    # Keep the hierarchy, so that each partition's parasitics can be read under its instance
    link_design -hier $::env(TOP)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Read the parasitics, each partition's file under its own instance
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    puts "gray_skew: reading $::env(SPEF)"
    read_spef $::env(SPEF)
}
if {[info exists ::env(PARTITION_SPEF)]} {
    foreach prefix $prefixes {
        puts "gray_skew: reading $::env(PARTITION_SPEF) for [string trimright $prefix /]"
        read_spef -path [string trimright $prefix /] $::env(PARTITION_SPEF)
    }
}

# List the buses, each from its pointer register to the first synchronizer
# stage on the other side
set buses {}
foreach prefix $prefixes {
    foreach lane {a b edc} {
        foreach {pointer sync} {write_code u_write_pointer_sync read_code u_read_pointer_sync} {
            lappend buses $prefix $lane $pointer $sync
        }
    }
}

# Take the bit number from a register's pin name
proc bit_index {pin} {
    if {![regexp {\[([0-9]+)\][^/]*/[A-Z]+$} [get_full_name $pin] -> index]} {
        error "gray_skew: no bit index in [get_full_name $pin]"
    }
    return $index
}

# Open the table and its data rows, which the other corner's session shares
set file_exists [file exists $table]
set out [open $table a]
set data_file [file rootname $table].tsv
set data [open $data_file a]
if {!$file_exists || [file size $table] == 0} {
    puts $out [format "%-6s  %-34s  %-34s  %6s  %6s  %-7s  %s" \
        corner bus "bit 0 to 4 delay (ps)" max skew 100/800 "400 bound"]
}

# Time each bus
set failed 0
set checked 0
foreach {prefix lane pointer sync} $buses {
    set bus "${prefix}u_buffer_${lane}.$pointer"
    set launch [get_pins "${prefix}u_buffer_${lane}.${pointer}*/CLK"]
    set capture [get_pins "${prefix}u_buffer_${lane}.${sync}.stage1*/D"]
    if {[llength $launch] == 0 || [llength $launch] != [llength $capture]} {
        puts "gray_skew: $bus has [llength $launch] registers and [llength $capture] first stages"
        incr failed
        continue
    }

    # Bound the bus in this session only, so that its paths leave out the clock
    # latency at either level, whatever the level's own constraints hold. Each
    # arrival then counts from the launching edge at time 0, and is the bit's delay.
    set_max_delay $delay_limit -ignore_clock_latency -from $launch -to $capture

    # Find each bit's path and check that it starts at the same bit
    set delays {}
    set problems {}
    foreach d_pin $capture {
        set index [bit_index $d_pin]
        set paths [find_timing_paths -from $launch -to $d_pin -path_delay max]
        if {[llength $paths] != 1} {
            lappend problems "bit $index has no path"
            continue
        }
        set path [lindex $paths 0]
        set start [bit_index [get_property $path startpoint]]
        if {$start != $index} {
            lappend problems "bit $index starts at bit $start"
        }
        dict set delays $index [get_property [lindex [get_property $path points] end] arrival]
    }

    # Judge the bus
    set values [lmap index [lsort -integer [dict keys $delays]] {dict get $delays $index}]
    if {[llength $values]} {
        set longest [tcl::mathfunc::max {*}$values]
        set skew [expr {$longest - [tcl::mathfunc::min {*}$values]}]
    } else {
        set longest Inf
        set skew Inf
    }
    set ok [expr {[llength $problems] == 0 && $skew <= $skew_limit && $longest < $delay_limit}]
    set bound [expr {$longest <= $loop_bound ? "met" : "missed"}]
    set row [format "%-6s  %-34s  %-34s  %6.1f  %6.1f  %-7s  %s" $corner $bus \
        [join [lmap value $values {format %6.1f $value}] ""] $longest $skew [expr {$ok ? "pass" : "FAIL"}] $bound]
    puts $out $row
    puts $data [join [list $corner $prefix $lane $pointer $longest $skew [expr {$ok ? "pass" : "FAIL"}]] \t]
    puts "gray_skew: $row [join $problems {, }]"
    incr checked
    if {!$ok} {
        incr failed
    }
}
close $out
close $data

# Write the report of both corners as RST once the last session has run
if {[info exists ::env(RST)] && $::env(RST) ne ""} {
    set results {}
    set data_in [open $data_file]
    foreach line [split [string trim [read $data_in]] \n] {
        lassign [split $line \t] row_corner row_prefix row_lane row_pointer row_longest row_skew row_verdict
        dict set results [list $row_prefix $row_lane $row_pointer] $row_corner [list $row_longest $row_skew $row_verdict]
    }
    close $data_in

    set rst [open $::env(RST) w]
    set title "Gray pointer report"
    puts $rst "[string repeat = [string length $title]]\n$title\n[string repeat = [string length $title]]\n"
    puts $rst ".. This file is generated. Edit scripts/gray_skew.tcl or tools/checks.mk instead.\n"
    puts $rst "This report is generated by ``scripts/gray_skew.tcl`` (``make checks-gray``) from run"
    puts $rst "$::env(RUN), at commit $::env(COMMIT) of the repository. It gives, for each Gray pointer bus,"
    puts $rst "the delay of its slowest bit and the spread between its bits, from the launching register"
    puts $rst "to the first synchronizer stage, in one session a corner with the routed parasitics."
    puts $rst "A bus passes when every bit is under [format %.0f $delay_limit] ps and the skew is within"
    puts $rst "[format %.0f $skew_limit] ps. To regenerate it, run::\n\n    $::env(COMMAND)\n"
    puts $rst ".. list-table::\n   :header-rows: 1\n"
    puts $rst "   * - Channel\n     - Buffer\n     - Pointer"
    puts $rst "     - Worst bit, SS (ps)\n     - Skew, SS (ps)\n     - Worst bit, FF (ps)\n     - Skew, FF (ps)\n     - Result"
    set worst {}
    foreach {prefix lane pointer sync} $buses {
        set key [list $prefix $lane $pointer]
        set channel [expr {[regexp {([0-9]+)/?$} $prefix -> number] ? $number : "each"}]
        set buffer [dict get {a dqa b dqb edc edc} $lane]
        set direction [expr {$pointer eq "write_code" ? "write" : "read"}]
        set cells {}
        set verdict pass
        foreach row_corner {slow fast} {
            if {[dict exists $results $key $row_corner]} {
                lassign [dict get $results $key $row_corner] row_longest row_skew row_verdict
                lappend cells [format %.1f $row_longest] [format %.1f $row_skew]
                if {$row_verdict ne "pass"} {
                    set verdict FAIL
                }
                foreach {figure value} [list longest $row_longest skew $row_skew] {
                    if {![dict exists $worst $row_corner $figure] || $value > [dict get $worst $row_corner $figure]} {
                        dict set worst $row_corner $figure $value
                    }
                }
            } else {
                lappend cells missing missing
                set verdict FAIL
            }
        }
        puts $rst "   * - $channel\n     - ``$buffer``\n     - $direction"
        foreach cell $cells {
            puts $rst "     - $cell"
        }
        puts $rst "     - $verdict"
    }
    puts $rst ""
    foreach row_corner {slow fast} label {SS FF} {
        if {[dict exists $worst $row_corner]} {
            set longest [dict get $worst $row_corner longest]
            puts $rst [format "At %s the slowest bit takes %.1f ps, %s the %.0f ps that the buffer depth is counted with, and the largest skew is %.1f ps." \
                $label $longest [expr {$longest <= $loop_bound ? "within" : "beyond"}] $loop_bound [dict get $worst $row_corner skew]]
        }
    }
    close $rst
    puts "gray_skew: report in $::env(RST)"
}

# Report the verdict
if {$failed || $checked == 0} {
    puts "FAIL gray_skew: $failed of [expr {[llength $buses] / 4}] buses at the $corner corner miss 100 ps skew or 800 ps delay"
    exit 1
}
puts "PASS gray_skew: $checked buses at the $corner corner within 100 ps skew and under 800 ps"
