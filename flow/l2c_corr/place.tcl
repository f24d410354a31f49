# REGIONS
# The floorplan set out the routing column and the SRAM channel. Their cells
# join them here, after the scan stage has rebuilt the flops.
set odb_block [ord::get_db_block]
foreach {region_name patterns} [list replay_column $routing_column_cells sram_channel $sram_channel_cells] {
    set region [$odb_block findRegion $region_name]
    set group [odb::dbGroup_create $region $region_name]
    set members 0
    foreach inst [$odb_block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "no cell matches $patterns for the region $region_name"
    }
    puts "region $region_name: $members cells"
}
