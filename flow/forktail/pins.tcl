# Forktail top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Pins sit on the tracks of M4 (west edge) and M5 (south and north edges), 0.4 um deep
proc on_track {value} {
    return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

proc place_edge_pin {name edge along depth_base} {
    set depth 0.4
    switch $edge {
        west {
            place_pin -pin_name $name -layer M4 -location [list [expr {$depth / 2}] [on_track $along]] \
                -pin_size [list $depth 0.024]
        }
        south {
            place_pin -pin_name $name -layer M5 -location [list [on_track $along] [expr {$depth_base + $depth / 2}]] \
                -pin_size [list 0.024 $depth]
        }
        north {
            place_pin -pin_name $name -layer M5 -location [list [on_track $along] [expr {$depth_base - $depth / 2}]] \
                -pin_size [list 0.024 $depth]
        }
    }
}

proc spread {names edge from to depth_base} {
    set step [expr {($to - $from) / max(1, [llength $names])}]
    set index 0
    foreach name $names {
        place_edge_pin $name $edge [expr {$from + ($index + 0.5) * $step}] $depth_base
        incr index
    }
}

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Find the notch's north edge, which carries channel 3's PHY pins
set notch_y $die_height
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point point_x point_y
    if {$point_x == [$die xMax] && $point_y > 0 && $point_y / double($dbu) < $notch_y} {
        set notch_y [expr {double($point_y) / $dbu}]
    }
}

# Place each PHY pin straight below the partition pin that its net reaches
set phy_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "read_channel"} {
        continue
    }
    regexp {(\d)$} [$inst getName] -> channel
    # Channel 3's pins stand 0.2 um above the notch edge, because the router takes the notch for
    # an obstruction and the pin ends would break its end-of-line spacing there.
    set edge_y [expr {$channel == 3 ? $notch_y + 0.2 : 0.0}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[string match "ch${channel}_*" [$bterm getName]]} {
                set x [expr {double([[$iterm getBBox] xCenter]) / $dbu}]
                place_edge_pin [$bterm getName] south $x $edge_y
                incr phy_count
            }
        }
    }
}
puts "pins: $phy_count PHY pins below their partition pins"

# Place the consumer ports of each queue over the two pin channels of its register-file group.
# The files block M2 and M4, so ports spread over the files themselves overflowed M6 there.
set queue_files {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [regexp {queue_?(\d)} [$inst getName] -> queue]} {
        dict lappend queue_files $queue $inst
    }
}
for {set queue 0} {$queue < 4} {incr queue} {
    set names [list "cons_valid\[$queue\]" "cons_ready\[$queue\]" "cons_poison\[$queue\]"]
    for {set bit 0} {$bit < 10} {incr bit} {
        lappend names "cons_tag\[[expr {10 * $queue + $bit}]\]"
    }
    for {set bit 0} {$bit < 256} {incr bit} {
        lappend names "cons_data\[[expr {256 * $queue + $bit}]\]"
    }

    # Each channel lies between a file with its pins east and the next with its pins west
    set boxes [lsort -real -index 0 [lmap inst [dict get $queue_files $queue] {
        set box [$inst getBBox]
        list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
    }]]
    set channels [list [list [lindex $boxes 0 1] [lindex $boxes 1 0]] [list [lindex $boxes 2 1] [lindex $boxes 3 0]]]
    set half [expr {([llength $names] + 1) / 2}]
    lassign [lindex $channels 0] from to
    spread [lrange $names 0 [expr {$half - 1}]] north [expr {$from + 0.5}] [expr {$to - 0.5}] $die_height
    lassign [lindex $channels 1] from to
    spread [lrange $names $half end] north [expr {$from + 0.5}] [expr {$to - 0.5}] $die_height
}
puts "pins: consumer ports on the north edge over the register files' pin channels"

# Place the scheduler lanes in order, then the responses, on the west edge's upper half
set scheduler {}
for {set lane 0} {$lane < 4} {incr lane} {
    foreach field {sched_req_valid sched_req_ready sched_req_kind} {
        lappend scheduler "$field\[$lane\]"
    }
    foreach {field width} {sched_req_queue 2 sched_req_retry 3 sched_req_tag 10 sched_req_addr 32} {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend scheduler "$field\[[expr {$width * $lane + $bit}]\]"
        }
    }
}
set scheduler [concat $scheduler [port_names sched_rsp_*]]
set middle [expr {$die_height / 2.0}]
spread $scheduler west [expr {$middle + 1.0}] [expr {$die_height - 1.0}] 0.0

# Place core_clk at the middle of the west edge, and the resets and test ports below it
spread [port_names core_clk] west [expr {$middle - 1.0}] [expr {$middle + 1.0}] 0.0
spread [concat [port_names core_rst_n] [port_names test_mode] [port_names scan_*]] west 1.0 [expr {$middle - 1.0}] 0.0
puts "pins: [llength $scheduler] scheduler ports, core_clk at y $middle"

# Fail on any port left without a place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "pins: [llength $unplaced] ports have no place, first [lindex $unplaced 0]"
}
