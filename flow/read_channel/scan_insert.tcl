# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flop by its scan twin under the same name. The twins have the
# same clock, data and QN pins, so the logic does not change. SI stays open
# until the chains are stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^DFF([HL])QN(x[0-9])_} $name {SDF\1\2_} twin]} {
        continue
    }
    set master [$db findMaster $twin]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $inst_name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# Report what remains unswappable
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        puts "scan_insert: no scan twin for [$inst getName] ([$master getName])"
        incr plain
    }
}
puts "scan_insert: $swapped flops swapped, $plain left without scan"
