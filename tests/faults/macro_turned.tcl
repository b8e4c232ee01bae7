# ============================================================================
# macro_turned.tcl  --  plant a data macro with its pins turned away
# ============================================================================

# Deliberate test bug for scripts/check_floorplan.tcl. The west macro of
# data pair 0 is set R0 instead of MY, so its pins face away from its
# channel. The placed database is changed in place.

set odb build/flow/3_place_global.odb
read_db $odb
set block [ord::get_db_block]

set turned ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_way\\?\[0\\?\]\.g_slice\\?\[0\\?\]} [$inst getName]]} {
        set turned $inst
    }
}
if {$turned eq "" || [$turned getOrient] ne "MY"} {
    error "fault not planted: no west data macro of pair 0 in MY"
}

# A fixed instance can't be turned, so it is freed and fixed again
set status [$turned getPlacementStatus]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setPlacementStatus $status
write_db $odb
puts "planted: [$turned getName] turned from MY to R0"
