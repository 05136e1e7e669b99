# Channel floorplan and scan check

set def $::env(DEF)
set config $::env(CONFIG)
set platform $::env(PLATFORM_DIR)

# Targets
set utilization_target 56.0
set utilization_growth 6.0
set aspect_target 2.0
set top_layer M5
set chain_clocks {0 dqa_clk 1 dqb_clk 2 edc_clk 3 core_clk 4 core_clk 5 core_clk}
set south_ports {dqa_* dqb_* edc_*}
set south_order {dqa_data edc_crc dqb_data}
set scan_enable_fanout 32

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

# Read the flow settings
set settings {}
set file [open $config]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file

# Read the placed design
puts "check: reading $def"
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_def $def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Check the settings against the targets
verdict settings [expr {[dict get $settings CORE_UTILIZATION] == $utilization_target && [dict get $settings CORE_ASPECT_RATIO] == 1.0 / $aspect_target}] \
    "CORE_UTILIZATION [dict get $settings CORE_UTILIZATION], CORE_ASPECT_RATIO [dict get $settings CORE_ASPECT_RATIO]"
verdict routing_layers [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer && [dict get $settings MIN_ROUTING_LAYER] in {M1 M2}}] \
    "signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"

# Check the outline
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
verdict aspect [expr {abs($width / $height - $aspect_target) < 0.001}] [format "die %.3f x %.3f um" $width $height]

# Check utilization, taps left out
set cell_area 0.0
set outside {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
set utilization [expr {100.0 * $cell_area / ([$core dx] / $dbu * [$core dy] / $dbu)}]
verdict utilization [expr {$utilization >= $utilization_target && $utilization <= $utilization_target + $utilization_growth}] \
    [format "%.1f%% of the core, sized at %.0f%% before scan buffers and repair" $utilization $utilization_target]
verdict keep_out [expr {[llength $outside] == 0}] "[llength $outside] cells in the margin between core and die [lrange $outside 0 4]"

# Check the supply pins and straps
set layers {}
set strap_boxes {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            dict set layers [[$wire getTechLayer] getName] 1
            if {[[$wire getTechLayer] getName] eq $top_layer} {
                lappend strap_boxes [list [$wire xMin] [$wire xMax]]
            }
        }
    }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set supply_pins [[$box getTechLayer] getName] 1
            }
        }
    }
}
verdict supply [expr {[dict keys $supply_pins] eq $top_layer && [lindex [lsort [dict keys $layers]] end] eq $top_layer}] \
    "supply pins on [dict keys $supply_pins], grid on [lsort [dict keys $layers]]"

# Check pin sides, layers and order
set wrong {}
set on_straps {}
set order {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set south 0
    foreach pattern $south_ports {
        if {[string match $pattern $name]} {
            set south 1
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set side [expr {[$box yMin] <= [$die yMin] ? "south" : ([$box yMax] >= [$die yMax] ? "north" : "other")}]
            if {$side ne ($south ? "south" : "north") || [[$box getTechLayer] getName] ne $top_layer} {
                lappend wrong "$name ($side, [[$box getTechLayer] getName])"
            }
            foreach strap $strap_boxes {
                if {[$box xMax] > [lindex $strap 0] && [$box xMin] < [lindex $strap 1]} {
                    lappend on_straps $name
                }
            }
            if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> bus index]} {
                dict lappend order $bus [list $index [$box xMin]]
            }
        }
    }
}
verdict pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their edge or layer [lrange $wrong 0 4]"
verdict pin_keep_out [expr {[llength $on_straps] == 0}] "[llength $on_straps] pins over a supply strap [lrange $on_straps 0 4]"
set unordered {}
dict for {bus bits} $order {
    set xs [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
    if {$xs ne [lsort -integer $xs]} {
        lappend unordered $bus
    }
}
set lanes [lmap bus $south_order {tcl::mathfunc::min {*}[lmap bit [dict get $order $bus] {lindex $bit 1}]}]
verdict pin_order [expr {[llength $unordered] == 0 && $lanes eq [lsort -integer $lanes]}] \
    "buses out of order {$unordered}, lanes west to east $south_order"

# Buffers and inverters, of any kind, have one input
proc single_input {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [string match ICG* [$master getName]]} {
        return 0
    }
    set inputs [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" ? 1 : [continue]}}]
    expr {[llength $inputs] == 1}
}

# Follow a net to the next scan input or scan output, through the buffers and
# inverter pairs that repair may have put in
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[single_input $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

# Trace a clock pin back to the functional clock ports
proc clock_roots {net} {
    global roots_of
    if {[info exists roots_of($net)]} {
        return $roots_of($net)
    }
    set roots_of($net) {}
    set roots {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {dqa_clk dqb_clk edc_clk core_clk}} {
            lappend roots [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set inputs [list [$inst findITerm CLK]]
        } elseif {[string match SDF* [$master getName]]} {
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
}

# Check the scan chains
set flops [lmap inst [$block getInsts] {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set chained {}
dict for {chain clock} $chain_clocks {
    set problems {}
    set length 0
    set last ""
    set next [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {[llength $next] == 1 && ![string match scan_out* [lindex $next 0]]} {
        set inst [lindex $next 0]
        if {[dict exists $chained $inst]} {
            lappend problems "loop at [$inst getName]"
            break
        }
        dict set chained $inst $chain
        set roots [clock_roots [[$inst findITerm CLK] getNet]]
        if {$roots ne $clock} {
            lappend problems "[$inst getName] on {$roots}"
        }
        incr length
        set last $inst
        set next [scan_loads [[$inst findITerm QN] getNet]]
    }
    if {[lindex $next 0] ne "scan_out\[$chain\]" || [llength $next] != 1} {
        lappend problems "ends at {[lmap item $next {expr {[string match scan_out* $item] ? $item : [$item getName]}}]}"
    }
    if {$last ne "" && [regexp {\.stage1[^.]*$} [$last getName]]} {
        lappend problems "ends on the synchronizer stage [$last getName]"
    }
    verdict chain_$chain [expr {[llength $problems] == 0 && $length > 0}] "$length flops on $clock [lrange $problems 0 3]"
}
verdict chains_complete [expr {[dict size $chained] == [llength $flops]}] "[dict size $chained] of [llength $flops] scan flops on a chain"

# Check the scan enable tree
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
set sinks 0
while {[llength $pending]} {
    set pending [lassign $pending net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[single_input $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        } else {
            incr sinks
        }
    }
    set widest [expr {max($widest, $loads)}]
}
verdict scan_enable [expr {$widest <= $scan_enable_fanout && $sinks >= [llength $flops]}] "$sinks enable pins, at most $widest loads a net"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
