# ============================================================================
# trial_route.tcl  --  quick global route of a placed database
# ============================================================================

# Routes a placed database globally as it stands, with the flow's layer
# reserves and a few passes, no repair and no corridor clearing, and writes
# its guides for scripts/guide_demand.py. Placements and floorplans are
# compared this way before a run goes through the clock tree.
#
#   FLOW_BUILD=build/flow THREADS=1 TRIAL_DB=build/flow/3_place.odb \
#       TRIAL_GUIDES=guides.txt openroad -no_init -no_splash -threads 1 -exit scripts/trial_route.tcl

foreach name {TRIAL_DB TRIAL_GUIDES} {
    if {![info exists ::env($name)]} {
        error "trial_route: $name is not set"
    }
}
read_db $::env(TRIAL_DB)
source flow/setup.tcl

# The reserves of flow/route.tcl
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

global_route -congestion_iterations 5 -allow_congestion -verbose

set block [ord::get_db_block]
set out [open $::env(TRIAL_GUIDES) w]
puts $out "dbu_per_micron [[ord::get_db_tech] getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        puts $out "layer [$layer getName] [$layer getDirection] [$layer getPitch]"
    }
}
set count 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $out "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr count
    }
}
puts $out "guides $count"
close $out
