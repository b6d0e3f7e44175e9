# After global placement at the top

# The bus stages go back to the legalizer, then the chains are stitched
set block [ord::get_db_block]
foreach name $::bus_stage_flops {
    [$block findInst $name] setPlacementStatus PLACED
}
source [file join [file dirname [info script]] scan_stitch.tcl]
