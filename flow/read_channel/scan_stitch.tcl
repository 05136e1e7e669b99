# Scan chain stitch

# The flow sources this file inside a procedure, so shared values live in ::scan
namespace eval scan {}
set block [ord::get_db_block]
set scan::dbu [$block getDbUnitsPerMicron]
set scan::clock_ports {dqa_clk dqb_clk edc_clk core_clk}
set scan::fanout 24

# Trace a net back through buffers, clock gates and the clock muxes to the
# functional clock ports that reach it
proc scan::clock_roots {net} {
    variable clock_ports
    variable roots_of
    if {[info exists roots_of($net)]} {
        return $roots_of($net)
    }
    set roots_of($net) {}
    set roots {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $clock_ports} {
            lappend roots [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set inputs [list [$inst findITerm CLK]]
        } elseif {[[$inst getMaster] isSequential]} {
            set inputs {}
        } else {
            set inputs [$inst getITerms]
        }
        foreach input $inputs {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend roots {*}[clock_roots [$input getNet]]
            }
        }
    }
    set roots_of($net) [lsort -unique $roots]
    return $roots_of($net)
}

proc scan::centre {inst} {
    variable dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Order flops in a serpentine over bands of eight rows
proc scan::serpentine {flops} {
    set band 2.16
    set placed [lmap inst $flops {list $inst {*}[centre $inst]}]
    set rows {}
    foreach item $placed {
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

# Sort the scan flops by the functional clock that reaches them
puts "scan_stitch: tracing clock domains"
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set roots [scan::clock_roots [[$inst findITerm CLK] getNet]]
    if {[llength $roots] != 1} {
        error "scan_stitch: [$inst getName] is reached by clocks {$roots}"
    }
    dict lappend domains [lindex $roots 0] $inst
}
dict for {clock flops} $domains {
    puts "scan_stitch: $clock [llength $flops] flops"
}

# Give the core flops to three chains by position, west to east
set chains [dict create 0 [dict get $domains dqa_clk] 1 [dict get $domains dqb_clk] 2 [dict get $domains edc_clk]]
set core [lsort -real -index 1 [lmap inst [dict get $domains core_clk] {list $inst {*}[scan::centre $inst]}]]
set third [expr {([llength $core] + 2) / 3}]
foreach chain {3 4 5} {
    set first [expr {($chain - 3) * $third}]
    dict set chains $chain [lmap item [lrange $core $first [expr {$first + $third - 1}]] {lindex $item 0}]
}

# Find each synchronizer's first stage by name, and the second stage that it feeds
set first_stages {}
set follower {}
dict for {clock flops} $domains {
    foreach inst $flops {
        set name [$inst getName]
        if {![regsub {\.stage1([^.]*)$} $name {.stage2\1} second]} {
            continue
        }
        set next [$block findInst $second]
        if {$next eq "NULL"} {
            error "scan_stitch: no second stage for $name"
        }
        dict set first_stages $inst 1
        dict set follower $inst $next
    }
}
puts "scan_stitch: [dict size $first_stages] synchronizer first stages"

# Order each chain by position, with every second stage right behind its
# first stage, so that no first stage feeds anything else or ends a chain
set ordered {}
set seconds [dict values $follower]
dict for {chain flops} $chains {
    set order {}
    foreach inst [scan::serpentine $flops] {
        if {$inst in $seconds && ![dict exists $first_stages $inst]} {
            continue
        }
        lappend order $inst
        if {[dict exists $follower $inst]} {
            lappend order [dict get $follower $inst]
        }
    }
    dict set ordered $chain $order
}

# End each chain at its flop nearest the scan ports, which the pin order puts at the middle of
# the north edge. A PHY chain otherwise ends deep in its lane storage, and its scan output
# reached the top's west-edge scan pins 125 ps late.
set die [$block getDieArea]
set port_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $scan::dbu}]
set port_y [expr {[$die yMax] / double($scan::dbu)}]
dict for {chain order} $ordered {
    set best ""
    set best_distance 0.0
    foreach inst $order {
        if {[dict exists $first_stages $inst] || $inst in $seconds} {
            continue
        }
        lassign [scan::centre $inst] x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set index [lsearch -exact $order $best]
    dict set ordered $chain [concat [lreplace $order $index $index] [list $best]]
    puts [format "scan_stitch: chain %d ends at %s, %.1f um from the scan ports" $chain [$best getName] $best_distance]
}

# Stitch QN to SI along each chain, from scan_in to scan_out. The scan flops
# have only QN, so every stage inverts what it shifts.
dict for {chain order} $ordered {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # Hand the port from the tie cell that held it low to the last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port connect $previous
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    }
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
    }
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

# Build the scan enable tree by position, since case analysis keeps repair off
# this net. Each buffer serves sinks of one placement region and joins that
# region's group, or the legalizer puts it outside every region and its wires
# cross the region twice.
proc scan::group_of {inst} {
    set group [$inst getGroup]
    expr {$group eq "NULL" ? "" : $group}
}
set level 0
set tree {}
set items [lmap iterm $sinks {list $iterm {*}[scan::centre [$iterm getInst]] [scan::group_of [$iterm getInst]]}]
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

# Keep the tree through the placer's buffer removal and later repair
foreach {buffer net} $tree {
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
}
