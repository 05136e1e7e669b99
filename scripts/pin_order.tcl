# PHY-edge pin order

# Read the routed layout, as DEF with its LEFs or as a database
if {[info exists ::env(DATABASE)]} {
    if {![file readable $::env(DATABASE)]} {
        error "pin_order: no database $::env(DATABASE)"
    }
    puts "pin_order: reading $::env(DATABASE)"
    read_db $::env(DATABASE)
} else {
    if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} {
        error "pin_order: no DEF [expr {[info exists ::env(DEF)] ? $::env(DEF) : {given}}]"
    }
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    puts "pin_order: reading $::env(DEF)"
    read_def $::env(DEF)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "pin_order: the layout holds no design"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set design [$block getName]

# Take the die's corners, which the two readers return in different forms
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
if {[catch {$points size} count]} {
    foreach point $points {
        lappend corners [lmap value $point {expr {$value / $dbu}}]
    }
} else {
    for {set index 0} {$index < $count} {incr index} {
        set point [$points get $index]
        lappend corners [list [expr {[$point getX] / $dbu}] [expr {[$point getY] / $dbu}]]
    }
}
if {[lindex $corners 0] eq [lindex $corners end]} {
    set corners [lrange $corners 0 end-1]
}

proc inside {corners x y} {
    set result 0
    set count [llength $corners]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $corners $index] x1 y1
        lassign [lindex $corners [expr {($index + 1) % $count}]] x2 y2
        if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * ($x2 - $x1) / ($y2 - $y1)} {
            set result [expr {!$result}]
        }
    }
    return $result
}

# Name an outline edge by the side it faces, as the notch's own side where it
# stands inside the die's bounding box
set xs [lmap corner $corners {lindex $corner 0}]
set ys [lmap corner $corners {lindex $corner 1}]
lassign [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] \
    die_left die_right die_bottom die_top
proc edge_name {x1 y1 x2 y2} {
    global corners die_left die_right die_bottom die_top
    if {$y1 == $y2} {
        set facing [expr {[inside $corners [expr {($x1 + $x2) / 2.0}] [expr {$y1 + 0.01}]] ? "south" : "north"}]
        set outer [expr {$y1 == $die_bottom || $y1 == $die_top}]
    } else {
        set facing [expr {[inside $corners [expr {$x1 + 0.01}] [expr {($y1 + $y2) / 2.0}]] ? "west" : "east"}]
        set outer [expr {$x1 == $die_left || $x1 == $die_right}]
    }
    if {$outer} {
        return "$facing edge"
    }
    return "notch's [dict get {south north north south west east east west} $facing] edge"
}

# Find the edges that face south: the die's own, and the notch's north edge
set outline {}
set edges {}
set count [llength $corners]
for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $corners $index] x1 y1
    lassign [lindex $corners [expr {($index + 1) % $count}]] x2 y2
    set name [edge_name $x1 $y1 $x2 $y2]
    lappend outline [list $name [expr {min($x1, $x2)}] [expr {max($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
    if {$y1 == $y2 && [inside $corners [expr {($x1 + $x2) / 2.0}] [expr {$y1 + 0.01}]]} {
        lappend edges [list $name [expr {min($x1, $x2)}] [expr {max($x1, $x2)}] $y1]
    }
}
set edges [lsort -real -index 3 $edges]

# Describe a port by its first pin shape, in um
proc pin_shape {bterm} {
    global dbu
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [[$box getTechLayer] getName] \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                [expr {[$box getDX] / $dbu}] [expr {[$box getDY] / $dbu}]]
        }
    }
    return {}
}

# Find the edge of the outline nearest to a pin, within 1 um
proc nearest_edge {shape} {
    global outline
    lassign $shape layer x y
    set best {}
    set nearest 1.0
    foreach edge $outline {
        lassign $edge name left right bottom top
        set distance [expr {hypot(max($left - $x, 0.0, $x - $right), max($bottom - $y, 0.0, $y - $top))}]
        if {$distance <= $nearest} {
            set nearest $distance
            set best $edge
        }
    }
    return $best
}

proc side_of {shape} {
    set edge [nearest_edge $shape]
    return [expr {$edge eq "" ? "inside the die" : [lindex $edge 0]}]
}

# Sort every port onto the south-facing edges, and fail on a PHY pin elsewhere
set phy_pattern {^(ch[0-9]+_)?(dqa|dqb|edc)_}
set rows {}
set phy_count 0
set stray {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set phy [regexp $phy_pattern $name]
    set shape [pin_shape $bterm]
    if {$shape eq ""} {
        if {$phy} {
            lappend stray "$name (no shape)"
        }
        continue
    }
    lassign $shape layer x y width
    set side [side_of $shape]
    set found [expr {$side in [lmap edge $edges {lindex $edge 0}]}]
    if {$found} {
        dict lappend rows $side [list $name $layer $x $y $width $phy]
    }
    if {$phy} {
        incr phy_count
        if {!$found} {
            lappend stray "$name ($side)"
        }
    }
}
if {$phy_count == 0} {
    error "pin_order: $design has no PHY pins"
}
if {[llength $stray]} {
    error "pin_order: [llength $stray] PHY pins stand off the south-facing edges, first [lindex $stray 0]"
}
puts "pin_order: $phy_count PHY pins of $design on [llength $edges] south-facing edges"

# Follow a net through buffers, hold buffers and inverters to the pins that it
# reaches, each as a kind, an object and the count of inversions on the way
# modulo 2
proc reached {net} {
    set pins {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item current parity
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend pins [list port $bterm $parity]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master -> kind]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$kind eq "INV" ? !$parity : $parity}]]
                    }
                }
            } elseif {[[$inst getMaster] isBlock]} {
                lappend pins [list block $iterm $parity]
            } else {
                lappend pins [list cell $iterm $parity]
            }
        }
    }
    return $pins
}

# Trace each scan chain from its input port along the SI pins
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
        lappend chains $chain
    }
}
set limit [llength [$block getInsts]]
set scan_rows {}
foreach chain [lsort -integer $chains] {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set inversions 0
    set through {}
    set end ""
    while {$end eq ""} {
        if {$net eq "NULL"} {
            error "pin_order: chain $chain stops on an open pin after $flops flops"
        }
        set next {}
        foreach item [reached $net] {
            lassign $item kind pin
            if {$kind eq "port" && [string match scan_out* [$pin getName]]} {
                lappend next $item
            } elseif {$kind eq "cell" && [[$pin getMTerm] getName] eq "SI"} {
                lappend next $item
            } elseif {$kind eq "block" && [string match scan_in* [[$pin getMTerm] getName]]} {
                lappend next $item
            }
        }
        if {[llength $next] != 1} {
            error "pin_order: chain $chain reaches [llength $next] scan pins from net [$net getName] after $flops flops"
        }
        lassign [lindex $next 0] kind pin parity
        incr inversions $parity
        switch $kind {
            port {
                set end [$pin getName]
            }
            cell {
                if {[incr flops] > $limit} {
                    error "pin_order: chain $chain loops"
                }

                # The scan flops have only an inverted output
                incr inversions
                set net [[[$pin getInst] findITerm QN] getNet]
            }
            block {
                set inst [$pin getInst]
                set input [[$pin getMTerm] getName]
                lappend through "chain [regsub -all {[^0-9]} $input {}] of ``[$inst getName]``"
                set net [[$inst findITerm [string map {scan_in scan_out} $input]] getNet]
            }
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        error "pin_order: chain $chain ends at $end"
    }
    lappend scan_rows [list $chain $flops $through [expr {$inversions % 2}]]
}
puts "pin_order: [llength $scan_rows] scan chains traced"

# Write the tables as RST, the PHY edges to one file and the scan chains to another
proc header {out what} {
    global design
    puts $out ".. This file is generated by scripts/pin_order.tcl. Do not edit it: run the command below.\n"
    puts $out "$what generated by ``scripts/pin_order.tcl`` (``make pin-order``) from the routed"
    puts $out "``$design`` of run $::env(RUN), at commit $::env(COMMIT) of the repository. Coordinates are"
    puts $out "the centre of each pin shape in um, from the die's lower left corner. To regenerate it, run::\n"
    puts $out "    $::env(COMMAND)\n"
}

proc simple_table {out caption header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule "   [join [lmap width $widths {string repeat = $width}] "  "]"
    puts $out ".. table:: $caption\n"
    puts $out $rule
    puts $out [string trimright "   [join [lmap width $widths cell $header {format %-*s $width $cell}] "  "]"]
    puts $out $rule
    foreach row $rows {
        puts $out [string trimright "   [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]"]
    }
    puts $out "$rule\n"
}

set out [open $::env(RST) w]
header $out "This list of the pins along the PHY edges is"
foreach edge $edges {
    lassign $edge side low high edge_y
    set members [expr {[dict exists $rows $side] ? [lsort -real -index 2 [dict get $rows $side]] : {}}]
    set phy_members [llength [lsearch -all -index 5 $members 1]]
    puts $out [format "The %s of ``%s`` runs at y = %.2f um from x = %.2f to %.2f um. It carries %d pins, %d of them PHY pins, listed here from west to east. The width is the pin's extent along the edge." \
        $side $design $edge_y $low $high [llength $members] $phy_members]
    puts $out ""
    set table {}
    set index 0
    foreach member $members {
        lassign $member name layer x y width
        lappend table [list [incr index] "``$name``" $layer [format %.3f $x] [format %.3f $y] [format %.3f $width]]
    }
    simple_table $out "[string toupper $side 0 0] of ``$design``, run $::env(RUN)" \
        {No. Pin Layer {x (um)} {y (um)} {Width (um)}} $table
}
close $out
puts "pin_order: wrote $::env(RST)"

set out [open $::env(SCAN_RST) w]
header $out "This list of the scan chains is"
puts $out "Each chain is traced from ``scan_in`` along the scan inputs (SI) of its flops, through"
puts $out "buffers, hold buffers and inverters, to ``scan_out`` of the same number. Every scan flop"
puts $out "shifts out its inverted output, so the polarity tells whether a bit leaves the chain"
puts $out "inverted, counting the flops and inverters of this level.\n"
set table {}
foreach row $scan_rows {
    lassign $row chain flops through inverted
    set place {}
    foreach port {scan_in scan_out} {
        set shape [pin_shape [$block findBTerm "$port\[$chain\]"]]
        lassign $shape layer x y
        lappend place [format "%s, %s, %.3f, %.3f" [side_of $shape] $layer $x $y]
    }
    if {[llength $through]} {
        set contents "[join $through {, }][expr {$flops ? " and $flops flops" : ""}]"
    } else {
        set contents "$flops flops"
    }
    lappend table [list $chain {*}$place $contents [expr {$inverted ? "inverted" : "same"}]]
}
simple_table $out "Scan chains of ``$design``, run $::env(RUN)" \
    {Chain {scan_in: edge, layer, x, y} {scan_out: edge, layer, x, y} Contents Polarity} $table
close $out
puts "pin_order: wrote $::env(SCAN_RST)"
