# Unit regions off before legalization

# The unit regions bound global placement. Repair buffers join no region and a region keeps
# other cells out, so legalization would push every buffer of a unit's own nets into the
# streets between regions. Drop the regions once the units stand in place.
set block [ord::get_db_block]
set count [llength [$block getRegions]]
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "region_release: $count unit regions dropped before legalization"
