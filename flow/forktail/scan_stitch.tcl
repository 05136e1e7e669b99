# Top scan chain stitch

# The flow sources this file inside a procedure, so shared values live in ::scan
namespace eval scan {}
set block [ord::get_db_block]
set scan::dbu [$block getDbUnitsPerMicron]
set scan::fanout 24
set scan::first_chain 24
set scan::chain_count 4

proc scan::centre {inst} {
    variable dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Order items {object x y} in a serpentine over bands of eight rows
proc scan::serpentine {items} {
    set band 2.16
    set rows {}
    foreach item $items {
        dict lappend rows [expr {int([lindex $item 2] / $band)}] $item
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set items [lsort -real -index 1 [dict get $rows $row]]
        if {!$forward} {
            set items [lreverse $items]
        }
        lappend order {*}[lmap item $items {lindex $item 0}]
        set forward [expr {!$forward}]
    }
    return $order
}

# Split items {object x y} into groups of at most size, halving along the longer side
proc scan::cluster {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$wide >= $tall ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    concat [cluster [lrange $sorted 0 $half-1] $size] [cluster [lrange $sorted $half end] $size]
}

# Remove a driver whose output now reaches nothing, and any tie cell left without loads
proc scan::drop_dangling {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
        return
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
        drop_dangling $input
    }
}

# Every top register is clocked from core_clk through the clock mux, so all scan flops share one domain
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
puts "scan_stitch: [llength $flops] core flops"

# Place the cells roughly before the stitch. The flow skips its placement without ports once the
# floorplan has fixed every pin, and the chains then followed the flops' names across the die.
set unplaced 0
foreach inst $flops {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > [llength $flops] / 2} {
    puts "scan_stitch: $unplaced flops unplaced, placing the cells for the stitch"
    global_placement -density $::env(PLACE_DENSITY)
}

proc scan::pin_place {name} {
    variable dbu
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
proc scan::distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}
proc scan::middle {flops} {
    set x 0.0
    set y 0.0
    foreach inst $flops {
        lassign [centre $inst] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

# Order a group of flops in a serpentine that starts at its end nearer a point
proc scan::path_from {point flops} {
    set path [serpentine [lmap inst $flops {list $inst {*}[centre $inst]}]]
    if {[distance [centre [lindex $path end]] $point] < [distance [centre [lindex $path 0]] $point]} {
        set path [lreverse $path]
    }
    return $path
}

# Name the clock gate that a flop's clock comes through, or none
proc scan::clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Find each synchronizer's first stage by name, and the second stage that it feeds
set first_stages {}
set follower {}
foreach inst $flops {
    if {![regsub {\.stage1([^.]*)$} [$inst getName] {.stage2\1} second]} {
        continue
    }
    set next [$block findInst $second]
    if {$next eq "NULL"} {
        error "scan_stitch: no second stage for [$inst getName]"
    }
    dict set first_stages $inst 1
    dict set follower $inst $next
}
puts "scan_stitch: [dict size $first_stages] synchronizer first stages"

# Keep the flops behind each clock gate together, so that a chain enters each gate's branch of the
# tree once. A hop between two branches meets the skew between them, and such hops made nearly all
# the shift paths close to failing hold once the chains followed the flops' places.
set groups {}
foreach inst $flops {
    set gate [scan::clock_gate $inst]
    dict lappend groups [expr {$gate eq "" ? [$inst getName] : $gate}] $inst
}
set units [lmap members [dict values $groups] {list $members {*}[scan::middle $members]}]
puts "scan_stitch: [dict size $groups] groups of flops by clock gate"

# Give the groups to four chains by position, west to east in the order of the chains' pins,
# a quarter of the flops each
set pin_order {}
for {set chain $scan::first_chain} {$chain < $scan::first_chain + $scan::chain_count} {incr chain} {
    lappend pin_order [list $chain {*}[scan::pin_place "scan_in\[$chain\]"]]
}
set pin_order [lsort -real -index 1 $pin_order]
set share [expr {double([llength $flops]) / $scan::chain_count}]
set chain_units {}
set taken 0
foreach unit [lsort -real -index 1 $units] {
    set index [expr {min($scan::chain_count - 1, int(($taken + [llength [lindex $unit 0]] / 2.0) / $share))}]
    dict lappend chain_units [lindex $pin_order $index 0] $unit
    incr taken [llength [lindex $unit 0]]
}

set seconds [dict values $follower]
set chains {}
foreach pin $pin_order {
    set chain [lindex $pin 0]

    # Run the serpentine over the groups from its end nearer the scan input, and through each
    # group from the end nearer the flop before it
    set start [scan::pin_place "scan_in\[$chain\]"]
    set order [scan::serpentine [dict get $chain_units $chain]]
    if {[scan::distance [scan::middle [lindex $order end]] $start] < [scan::distance [scan::middle [lindex $order 0]] $start]} {
        set order [lreverse $order]
    }
    set path {}
    set point $start
    foreach members $order {
        lappend path {*}[scan::path_from $point $members]
        set point [scan::centre [lindex $path end]]
    }

    # Keep every second stage right behind its first stage, so that no first stage feeds anything else
    set order {}
    foreach inst $path {
        if {$inst in $seconds && ![dict exists $first_stages $inst]} {
            continue
        }
        lappend order $inst
        if {[dict exists $follower $inst]} {
            lappend order [dict get $follower $inst]
        }
    }

    # End the chain at its flop nearest the scan output, never a synchronizer stage
    set end [scan::pin_place "scan_out\[$chain\]"]
    set best ""
    foreach inst $order {
        if {[dict exists $first_stages $inst] || $inst in $seconds} {
            continue
        }
        set distance [scan::distance [scan::centre $inst] $end]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set at [lsearch -exact $order $best]
    set order [concat [lreplace $order $at $at] [list $best]]
    puts [format "scan_stitch: chain %d ends at %s, %.1f um from its scan output" $chain [$best getName] $best_distance]
    dict set chains $chain $order
}

# Stitch QN to SI along each chain. The scan flops have only QN, so every stage inverts what it shifts.
dict for {chain order} $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # Hand the port from the constant that held it low to the last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port connect $previous
    scan::drop_dangling $tied
    puts "scan_stitch: chain $chain [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Gather every scan enable pin, through any buffers that synthesis left
set root [[$block findBTerm scan_en] getNet]
set sinks {}
set pending [list $root]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
            lappend pending [$output getNet]
            odb::dbInst_destroy $inst
        } else {
            lappend sinks $iterm
        }
    }
    if {$net ne $root} {
        odb::dbNet_destroy $net
    }
}
foreach iterm $sinks {
    $iterm connect $root
}

# Build the scan enable tree by position, since case analysis keeps repair off this net.
# A partition's pin counts at the pin, not at the middle of the partition.
proc scan::sink_place {iterm} {
    variable dbu
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    centre [$iterm getInst]
}
proc scan::group_of {inst} {
    set group [$inst getGroup]
    expr {$group eq "NULL" ? "" : $group}
}
set level 0
set tree {}
set items [lmap iterm $sinks {list $iterm {*}[scan::sink_place $iterm] [scan::group_of [$iterm getInst]]}]
while {[llength $items] > $scan::fanout} {
    set next {}
    set count 0
    set by_group {}
    foreach item $items {
        dict lappend by_group [lindex $item 3] [lrange $item 0 2]
    }
    dict for {region members} $by_group {
        foreach cluster [scan::cluster $members $scan::fanout] {
            set x [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / [llength $cluster]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 2}]] / [llength $cluster]}]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_en_buffer_${level}_$count]
            set net [odb::dbNet_create $block scan_en_${level}_$count]
            [$buffer findITerm Y] connect $net
            [$buffer findITerm A] connect $root
            foreach item $cluster {
                [lindex $item 0] connect $net
            }
            if {$region ne ""} {
                $region addInst $buffer
            }
            $buffer setLocation [expr {int($x * $scan::dbu)}] [expr {int($y * $scan::dbu)}]
            $buffer setPlacementStatus PLACED
            lappend tree $buffer $net
            lappend next [list [$buffer findITerm A] $x $y $region]
            incr count
        }
    }
    puts "scan_stitch: scan enable level $level, $count buffers for [dict size $by_group] groups of sinks"
    set items $next
    incr level
}

# Keep the tree through the placer's buffer removal. The design repair after global placement takes it over.
foreach {buffer net} $tree {
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
}
puts "scan_stitch: [expr {[llength $tree] / 2}] scan enable buffers, [llength $sinks] sinks"
