# Channel partition outline

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Count each flop at the area of its scan twin, so that the core is sized for
# the netlist after the scan swap rather than before it
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regsub {^DFF([HL])QN(x[0-9])_} $name {SDF\1\2_} twin]} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Find the row height
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set row [expr {double([$site getHeight]) / $dbu}]

# Size the die as an exact rectangle of CORE_ASPECT_RATIO, height over width,
# with CORE_MARGIN on every side. The die is what the top places, so the ratio
# holds for the die and the core is 2 margins wider than twice its height.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set ratio $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set core_area [expr {$cell_area / $utilization}]
set slope [expr {1.0 / $ratio}]
set extra [expr {2.0 * $margin * (1.0 / $ratio - 1.0)}]
set height [expr {(-$extra + sqrt($extra * $extra + 4.0 * $slope * $core_area)) / (2.0 * $slope)}]
set rows [expr {int(round($height / $row))}]
set core_height [expr {$rows * $row}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {$die_height / $ratio}]
set core_width [expr {$die_width - 2.0 * $margin}]

puts [format "floorplan: cells %.1f um2 after the scan swap, core %.3f x %.3f um (%d rows), die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $core_width $core_height $rows $die_width $die_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# Hand the outline to the floorplan step in place of the utilization
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset ::env(CORE_UTILIZATION)
