# ============================================================================
# guide_demand.tcl  --  the global router's guides of a database, as text
# ============================================================================

# Writes one line per routing guide of every signal net: the layer and the
# guide's box in database units. scripts/guide_demand.py counts them per
# global-routing cell against the tracks that cross it, to compare where
# two runs ask the detailed router for more wiring than a cell holds.
#
#   GUIDE_DB=build/flow/5_1_global_route.odb GUIDE_OUT=guides.txt \
#       openroad -no_init -no_splash -threads 1 -exit scripts/guide_demand.tcl

foreach name {GUIDE_DB GUIDE_OUT} {
    if {![info exists ::env($name)]} {
        error "guide_demand: $name is not set"
    }
}
read_db $::env(GUIDE_DB)
set block [ord::get_db_block]
set out [open $::env(GUIDE_OUT) w]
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
if {$count == 0} {
    error "guide_demand: $::env(GUIDE_DB) holds no guides"
}
puts "guide_demand: $count guides written to $::env(GUIDE_OUT)"
