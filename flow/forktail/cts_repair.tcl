# Top clock offsets and timing repair behind the clock tree

set block [ord::get_db_block]
set root_net [$block findNet $::forktail_root_net]

# Buffer each clock port that still meets logic directly, since port buffering leaves clock inputs out
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [get_full_name $source]
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            continue
        }
        set direct 0
        foreach iterm [[$bterm getNet] getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set direct 1
            }
        }
        if {$direct} {
            set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
                -buffer_name ${port}_buffer -net_name ${port}_buffered]
            set_dont_touch $buffer
            puts "cts_repair: buffered clock port $port"
        }
    }
}

# Feed the core clock mux's scan input from a buffer of its own. The tree builder balanced that
# input with the partitions' scan_clk pins (132 ps at FF, against 29 ps for core_clk), so shift
# mode clocked the top's registers 100 ps late, and the PHY chains' scan outputs then needed more
# hold delay than their 800 ps bound leaves.
proc clock_source {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}
set mux_output [lindex [lmap iterm [$root_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
set mux [$mux_output getInst]
foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getBTerms]] || [clock_source $net] ne "scan_clk"} {
        continue
    }
    set port_net [[$block findBTerm scan_clk] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] scan_clk_mux_buffer]
    set mux_net [odb::dbNet_create $block scan_clk_mux]
    $mux_net setSigType CLOCK
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $mux_net
    $iterm disconnect
    $iterm connect $mux_net
    lassign [$mux getLocation] mux_x mux_y
    $buffer setLocation $mux_x $mux_y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1

    # Remove the tree buffers that fed only the mux
    set removed 0
    while {[llength [$net getBTerms]] == 0 && [llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]] == 0} {
        set driver [lindex [$net getITerms] 0]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set upstream [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $upstream
    }
    puts "cts_repair: scan_clk reaches [$mux getName]/[[$iterm getMTerm] getName] through its own buffer, $removed tree buffers removed"
}

# Read the constraints with the tree built, so that clocks propagate
set ::clock_tree_built 1
read_sdc $::env(FORKTAIL_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Free scan_en, so that the repair sees the scan paths. Only this session sees these lines and
# the shift mode's below; sign-off times each mode by its own constraints.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
estimate_parasitics -placement

# Collect the top's register clock pins
set register_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] \
            && ![string match fakeregfile_* [$master getName]]} {
        lappend register_pins "[$inst getName]/CLK"
    }
}

# Mean late and early arrival over a set of clock pins
proc mean_arrival {pins} {
    set late 0.0
    set early 0.0
    set count 0
    foreach pin [get_pins $pins] {
        set max [get_property $pin arrival_max_rise]
        set min [get_property $pin arrival_min_rise]
        if {[string is double -strict $max] && [string is double -strict $min]} {
            set late [expr {$late + $max}]
            set early [expr {$early + $min}]
            incr count
        }
    }
    if {$count == 0} {
        return {0.0 0.0}
    }
    list [expr {$late / $count}] [expr {$early / $count}]
}

lassign [mean_arrival $register_pins] register_late register_early
puts [format "cts_repair: registers at %.1f ps late and %.1f ps early" $register_late $register_early]

# Move a point out of any macro or partition that covers it, to the nearest side
set dbu [$block getDbUnitsPerMicron]
set ::forktail_blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::forktail_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc clear_of_macros {x y} {
    set margin [expr {round(0.6 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach box $::forktail_blocked {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set sides [list [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
                [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
            lassign [lindex [lsort -real -index 0 $sides] 0] distance x y
        }
    }
    list $x $y
}

# Give each register file and partition a branch of its own from one buffer beside the root:
# repeaters at most 60 um apart, the first beside the root and the last beside the clock pin.
# The branch then takes delay cells at its start until the macro leads the registers as wanted
# at the slow corner. A partition's own tree takes 102 ps from its pin. The register files need
# at least 40 ps at FF for their 50 ps input hold and at most 100 ps at SS, where their read
# data, 218 ps behind the clock at every corner, meets registers up to 70 ps later than the
# mean (top-017). The routed leads came out 2 ps under this estimate (top-017), so the files
# are set 87 ps ahead here for about 85 ps at SS and 51 ps at FF.
set driver [lindex [lmap iterm [$root_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
lassign [[$driver getInst] getLocation] root_x root_y
set branch_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] macro_clock_root]
set branch_net [odb::dbNet_create $block macro_clock_root_net]
$branch_net setSigType CLOCK
[$branch_root findITerm A] connect $root_net
[$branch_root findITerm Y] connect $branch_net
$branch_root setLocation $root_x $root_y
$branch_root setPlacementStatus PLACED

set macro_pins {}
foreach item $::forktail_macro_pins {
    lassign $item name pin
    dict lappend macro_pins $name $pin
}
set spacing 60.0
set branches {}
dict for {name pins} $macro_pins {
    set inst [$block findInst $name]
    set lead [expr {[[$inst getMaster] getName] eq "read_channel" ? 105.0 : 87.0}]
    set box [[$inst findITerm [lindex $pins 0]] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set length [expr {(abs($pin_x - $root_x) + abs($pin_y - $root_y)) / double($dbu)}]
    set stages [expr {int(ceil($length / $spacing)) + 1}]
    set net $branch_net
    set first ""
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set fraction [expr {double($stage - 1) / ($stages - 1)}]
        lassign [clear_of_macros [expr {round($root_x + $fraction * ($pin_x - $root_x))}] \
            [expr {round($root_y + $fraction * ($pin_y - $root_y))}]] x y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] macro_clock_${stage}_$name]
        set next [odb::dbNet_create $block macro_clock_net_${stage}_$name]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        if {$first eq ""} {
            set first $buffer
        }
        set net $next
    }
    foreach pin $pins {
        [$inst findITerm $pin] connect $net
    }
    dict set branches $name [list $first $lead [lmap pin $pins {expr {"$name/$pin"}}] $stages]
}
detailed_placement
estimate_parasitics -placement
dict for {name item} $branches {
    lassign $item first lead pins stages
    lassign [mean_arrival $pins] late early
    puts [format "cts_repair: branch to %s, %d repeaters, %.1f ps late" $name $stages $late]
}

# Delay the registers behind the root where a branch comes too late even without delay cells
proc branch_lead {register_late pins} {
    lassign [mean_arrival $pins] late early
    expr {$register_late - $late}
}
set shortfall 0.0
dict for {name item} $branches {
    lassign $item first lead pins
    set shortfall [expr {max($shortfall, $lead - [branch_lead $register_late $pins])}]
}
set step 0
set delay_cells {}
while {$shortfall > 10.0 && $step < 12} {
    set loads {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $branch_root} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    lappend delay_cells [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [$root_net getName]] \
        -load_pins [get_pins $loads] -buffer_name register_clock_delay_$step -net_name register_clock_$step]
    detailed_placement
    estimate_parasitics -placement
    lassign [mean_arrival $register_pins] late early
    set shortfall [expr {$shortfall - ($late - $register_late)}]
    set register_late $late
    incr step
    puts [format "cts_repair: register delay %d, registers at %.1f ps late, branches short by %.1f ps" $step $register_late $shortfall]
}

# Add delay cells at the start of each branch until its macro leads by the wanted amount,
# counting from the delay that the cells added so far gave. The cells are LVT, like the tree's
# buffers, so that a branch's delay scales from SS to FF as the registers' does. RVT cells
# shrank 2.2 times to the tree's 1.6, so a partition that met its 105 ps lead at SS led by
# 128 ps at FF, and 932 of its sector outputs missed hold into the crossbar by up to 32 ps (top-017).
set delay_cell BUFx2_ASAP7_75t_L
set per_cell 20.0
for {set round 0} {$round < 5} {incr round} {
    lassign [mean_arrival $register_pins] register_late register_early
    set added 0
    set before {}
    dict for {name item} $branches {
        lassign $item first lead pins
        set actual [branch_lead $register_late $pins]
        set count [expr {int(($actual - $lead + 6.0) / $per_cell)}]
        dict set before $name [list $actual $count]
        for {set index 0} {$index < $count} {incr index} {
            set input [[$first findITerm A] getNet]
            set cell [insert_buffer -buffer_cell $delay_cell -net [get_nets [$input getName]] \
                -load_pins [get_pins "[$first getName]/A"] -buffer_name macro_clock_delay_${round}_${index}_$name \
                -net_name macro_clock_delayed_${round}_${index}_$name]
            lappend delay_cells $cell
            set first [$block findInst [get_full_name $cell]]
            incr added
        }
        dict set branches $name [list $first $lead $pins]
    }
    if {!$added} {
        break
    }
    detailed_placement
    estimate_parasitics -placement

    # Measure what each cell gave
    lassign [mean_arrival $register_pins] register_late register_early
    set gained 0.0
    set cells 0
    dict for {name item} $branches {
        lassign $item first lead pins
        lassign [dict get $before $name] actual count
        if {$count > 0} {
            set gained [expr {$gained + $actual - [branch_lead $register_late $pins]}]
            incr cells $count
        }
    }
    set per_cell [expr {max(10.0, $gained / $cells)}]
    puts [format "cts_repair: round %d, %d delay cells on the macro branches, %.1f ps each" $round $added $per_cell]
}

foreach cell $delay_cells {
    set_dont_touch $cell
}
lassign [mean_arrival $register_pins] register_late register_early
set partition_pins {}
set register_file_pins {}
dict for {name item} $branches {
    lassign $item first lead pins
    puts [format "cts_repair: %s leads the registers by %.1f ps (wanted %.0f)" $name [branch_lead $register_late $pins] $lead]
    if {$lead == 105.0} {
        lappend partition_pins {*}$pins
    } else {
        lappend register_file_pins {*}$pins
    }
}

proc report_offsets {label register_pins partition_pins register_file_pins} {
    lassign [mean_arrival $register_pins] register_late register_early
    lassign [mean_arrival $partition_pins] partition_late partition_early
    lassign [mean_arrival $register_file_pins] file_late file_early
    puts [format "cts_repair: %s registers %.1f / %.1f ps, partition pins %.1f / %.1f ps, register files %.1f / %.1f ps (late / early)" \
        $label $register_late $register_early $partition_late $partition_early $file_late $file_early]
}
report_offsets "tree with macros" $register_pins $partition_pins $register_file_pins

# Hold the port buffers beside their pins through repair
set port_buffers {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
            lappend port_buffers $inst
            break
        }
    }
}
foreach inst $port_buffers {
    $inst setDoNotTouch 1
}
puts "cts_repair: [llength $port_buffers] port buffers held"

# Read the constraints again now that the branches stand, on estimated wires, so that the port
# budgets count from the register that sign-off would pick on the routed tree
estimate_parasitics -placement
read_sdc $::env(FORKTAIL_CONSTRAINTS)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -hold -to [get_ports {scan_out[*]}]

# Time the ports in shift mode too, so that hold keeps its margin in both modes. A port path gets
# no pessimism removal between its reference pin and the capturing register, so the scan clock's
# other way to the mux cost the scheduler inputs 8 ps that core_clk alone never showed (top-009).
# The mux passes one clock at a time.
unset_case_analysis [get_ports {test_mode scan_clk}]
set_clock_groups -logically_exclusive -group [get_clocks core_clk] -group [get_clocks scan_clk]
set shift_inputs {}
foreach port [all_inputs -no_clocks] {
    if {![string match *_rst_n [get_name $port]] && [get_name $port] ni {scan_en test_mode}} {
        lappend shift_inputs $port
    }
}
set scan_outside [at_mean_arrival scan_clk]
set_input_delay -min 0 -add_delay {*}$scan_outside $shift_inputs
set_output_delay -min 0 -add_delay {*}$scan_outside [all_outputs]
puts "cts_repair: shift mode's hold on [llength $shift_inputs] inputs and [llength [all_outputs]] outputs, against scan_clk"

# Repair setup and hold at the slow and fast corners
puts "cts_repair: repairing setup and hold"
repair_timing_helper
detailed_placement
check_placement -verbose
foreach inst $port_buffers {
    $inst setDoNotTouch 0
}
estimate_parasitics -placement

# Report what the repair left in both modes
report_worst_slack -max
report_worst_slack -min
report_tns

# Return to func mode for the offsets and the stages after this one
set_case_analysis 0 [get_ports {test_mode scan_clk}]
unset_clock_groups -logically_exclusive -all
report_offsets "after repair" $register_pins $partition_pins $register_file_pins
