# Layout targets beyond sign-off

set def $::env(DEF)
set platform $::env(PLATFORM_DIR)

set passed 0
set failed 0
proc verdict {name ok detail} {
    upvar passed passed failed failed
    if {$ok} {
        incr passed
        puts "PASS  $name: $detail"
    } else {
        incr failed
        puts "FAIL  $name: $detail"
    }
}

# Read the layout, with the macro views that a top needs
puts "targets: reading $def"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}] {
    read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set design [$block getName]

# Targets of each level
switch $design {
    read_channel {
        set top_layer M5
        set pin_sides {dqa_* south dqb_* south edc_* south * north}
    }
    forktail {
        set top_layer M7

        # Scan ports by chain, channel c's being chains 6c to 6c+5
        set pin_sides {}
        foreach {first last edge} {0 11 south 12 17 notch_west 18 23 east 24 24 west 25 27 north} {
            for {set chain $first} {$chain <= $last} {incr chain} {
                lappend pin_sides "scan_in\\\[$chain\\\]" $edge "scan_out\\\[$chain\\\]" $edge
            }
        }
        lappend pin_sides ch3_* notch_north ch* south sched_* west core_* west scan_* west test_mode west cons_* north
    }
    default {
        verdict design 0 "no targets for $design"
        puts "targets: $passed passed, $failed failed"
        exit 1
    }
}
set slvt_share 25.0
set utilization_target 56.0
set utilization_tolerance 0.5
set aspect_target 2.0
set channel_width 12.0
puts "targets: $design, signals up to $top_layer"

# Physical-only cells count neither as area nor as cells
proc physical_only {master} {
    expr {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]}
}

# Check the utilization at the floorplan, from the scan netlist
if {$design eq "read_channel"} {
    set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
    if {![info exists ::env(SCAN_NETLIST)] || ![file readable $::env(SCAN_NETLIST)]} {
        verdict utilization 0 "no scan netlist given (SCAN_NETLIST)"
    } else {
        set cell_area 0.0
        set unknown {}
        set file [open $::env(SCAN_NETLIST)]
        while {[gets $file line] >= 0} {
            if {![regexp {^\s*(\w+)\s+\S+\s*\(} $line -> name] || [lsearch -exact {module input output wire assign} $name] >= 0} {
                continue
            }
            set master [[ord::get_db] findMaster $name]
            if {$master eq "NULL"} {
                dict set unknown $name 1
            } elseif {![physical_only $name]} {
                set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
            }
        }
        close $file
        set utilization [expr {100.0 * $cell_area / $core_area}]
        set layout_area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![physical_only [$master getName]]} {
                set layout_area [expr {$layout_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
            }
        }
        verdict utilization [expr {[dict size $unknown] == 0 && abs($utilization - $utilization_target) <= $utilization_tolerance}] \
            [format "%.1f%% at the floorplan (%.1f of %.1f um2), %.1f%% in this layout%s" \
                $utilization $cell_area $core_area [expr {100.0 * $layout_area / $core_area}] \
                [expr {[dict size $unknown] ? ", unknown cells [dict keys $unknown]" : ""}]]
    }

    # Check the outline: 2:1, long side on the south (PHY) edge
    set width [expr {[$die dx] / $dbu}]
    set height [expr {[$die dy] / $dbu}]
    verdict aspect [expr {abs($width / $height - $aspect_target) < 0.001}] [format "die %.3f x %.3f um, long side south" $width $height]
}

# Count SLVT cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[physical_only $master] || [[$inst getMaster] isBlock]} {
        continue
    }
    incr cells
    if {[string match *_SL $master]} {
        incr slvt
    }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
verdict slvt [expr {$cells > 0 && $share <= $slvt_share}] [format "%d of %d cells SLVT (%.1f%%)" $slvt $cells $share]

# Check the layers of signal wires, vias and pins
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
set layer_use {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step == $odb::dbWireDecoder_TECH_VIA} {
            dict incr layer_use [[[$decoder getTechVia] getTopLayer] getName]
        } elseif {$step == $odb::dbWireDecoder_VIA} {
            dict incr layer_use [[[$decoder getVia] getTopLayer] getName]
        } elseif {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            dict incr layer_use [[$decoder getLayer] getName]
        }
    }
}
set pin_layers {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set pin_layers [[$box getTechLayer] getName] 1
        }
    }
}
set above {}
foreach layer [concat [dict keys $layer_use] [dict keys $pin_layers]] {
    if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > $top_level} {
        lappend above $layer
    }
}
if {[dict size $layer_use] == 0} {
    verdict routing_layers 0 "no signal wires in this DEF, so the layers are not measured"
} else {
    set used [lsort -dictionary [dict keys $layer_use]]
    set excess [expr {[llength $above] ? "[lsort -unique $above] above $top_layer" : "none above $top_layer"}]
    verdict routing_layers [expr {[llength $above] == 0}] \
        "signal wires and vias on $used, pins on [lsort [dict keys $pin_layers]], $excess"
}

# Read the outline's corners from the DEF, since the top is an L
set outline {}
set file [open $def]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
        set outline [lmap value [regexp -all -inline {\-?[0-9]+} $points] {expr {$value / $dbu}}]
        break
    }
}
close $file
if {[llength $outline] == 4} {
    lassign $outline x0 y0 x1 y1
    set outline [list $x0 $y0 $x0 $y1 $x1 $y1 $x1 $y0]
}

# Name the outline's edges: south, west, north and east lie on the bounding
# box, and the others belong to the top's south-east notch
set bottom [expr {[$die yMin] / $dbu}]
set left [expr {[$die xMin] / $dbu}]
set top [expr {[$die yMax] / $dbu}]
set right [expr {[$die xMax] / $dbu}]
set edges {}
set corners [llength $outline]
for {set index 0} {$index < $corners} {incr index 2} {
    lassign [lrange [concat $outline $outline] $index [expr {$index + 3}]] xa ya xb yb
    if {$ya == $yb} {
        set side [expr {$ya == $bottom ? "south" : ($ya == $top ? "north" : "notch_north")}]
        lappend edges [list $side h $ya [expr {min($xa, $xb)}] [expr {max($xa, $xb)}]]
    } else {
        set side [expr {$xa == $left ? "west" : ($xa == $right ? "east" : "notch_west")}]
        lappend edges [list $side v $xa [expr {min($ya, $yb)}] [expr {max($ya, $yb)}]]
    }
}
# A pin counts as on an edge within half a micron of it: channel 3's pins stand
# 0.2 um back from the notch edge, which the router takes for an obstruction.
set ::edge_reach 0.5
proc edge_of {box edges dbu} {
    set x0 [expr {[$box xMin] / $dbu}]
    set y0 [expr {[$box yMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    set y1 [expr {[$box yMax] / $dbu}]
    foreach edge $edges {
        lassign $edge side direction at low high
        if {$direction eq "h" && (abs($y0 - $at) <= $::edge_reach || abs($y1 - $at) <= $::edge_reach) && $x0 >= $low && $x1 <= $high} {
            return $side
        }
        if {$direction eq "v" && (abs($x0 - $at) <= $::edge_reach || abs($x1 - $at) <= $::edge_reach) && $y0 >= $low && $y1 <= $high} {
            return $side
        }
    }
    return inside
}

# Check the pin sides
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side unlisted
    foreach {pattern edge} $pin_sides {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr count
            set found [edge_of $box $edges $dbu]
            if {$found ne $side} {
                lappend wrong "$name on $found, not $side"
            }
        }
    }
}
verdict pin_sides [expr {$count > 0 && [llength $wrong] == 0}] \
    "[llength $wrong] of $count pins off their edge[expr {[llength $wrong] ? " [lrange $wrong 0 4]" : ""}]"

# Check the channels between partitions: any two that face each other across
# a gap with no third one between
if {$design eq "forktail"} {
    set partitions [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "read_channel" ? $inst : [continue]}}]
    set widest 0.0
    set channels {}
    foreach first $partitions {
        foreach second $partitions {
            if {[string compare [$first getName] [$second getName]] >= 0} {
                continue
            }
            set a [$first getBBox]
            set b [$second getBBox]
            set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
            set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
            if {$overlap_y > 0} {
                set facing [expr {$overlap_y / $dbu}]
                set gap [expr {(max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])) / $dbu}]
                set box [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
            } elseif {$overlap_x > 0} {
                set facing [expr {$overlap_x / $dbu}]
                set gap [expr {(max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])) / $dbu}]
                set box [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
            } else {
                continue
            }
            set blocked 0
            foreach third $partitions {
                set c [$third getBBox]
                if {$third ne $first && $third ne $second && [$c xMin] < [lindex $box 2] && [$c xMax] > [lindex $box 0] \
                        && [$c yMin] < [lindex $box 3] && [$c yMax] > [lindex $box 1]} {
                    set blocked 1
                }
            }
            if {$blocked || $gap <= 0} {
                continue
            }
            lappend channels [format "%s to %s %.2f um wide over %.2f um" [$first getName] [$second getName] $gap $facing]
            set widest [expr {max($widest, $gap)}]
        }
    }
    verdict channels [expr {[llength $partitions] == 4 && $widest <= $channel_width}] \
        "[llength $partitions] partitions, widest channel [format %.2f $widest] um: [join $channels {, }]"
}

puts "targets: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
