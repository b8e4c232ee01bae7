# ============================================================================
# macros.tcl  --  macro field, keep-outs and trace fences
# ============================================================================

read_db $::env(FLOW_BUILD)/2_1_floorplan.odb
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# Macro origins sit on the site grid in x, and in y on a common multiple of
# the row height and the M4 pitch, so the macros' M4 pins land on tracks.
set site_width  0.054
set macro_pitch 2.160

proc snap {value pitch} {
    return [expr {$pitch * round($value / $pitch)}]
}

proc snap_up {value pitch} {
    return [expr {$pitch * ceil($value / $pitch - 1e-6)}]
}

# Collect the macros by master and by their place in the hierarchy. Names
# from generate loops carry escaped brackets.
set data_macros {}
set tag_macro   {}
set retry_macros {}
set store_macros {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
        fakeram_256x128 {
            regexp {g_way\\?\[(\d)\\?\]\.g_slice\\?\[(\d)\\?\]} $name -> way slice
            dict set data_macros $slice $way $name
        }
        fakeram_256x64 {
            set tag_macro $name
        }
        fakeram7_64x256 {
            if {[regexp {u_retry_buffer\.u_payload_(low|high)} $name -> half]} {
                dict set retry_macros $half $name
            } elseif {[regexp {u_completion_store\.g_beat\\?\[(\d)\\?\]} $name -> beat]} {
                dict set store_macros $beat $name
            }
        }
    }
}

proc master_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Data field
# ----------------------------------------------------------------------------

# Four way pairs across the middle band. Way 0 of a slice is mirrored and
# way 1 is not, so both macros' pins face the slice's 10 um channel that
# holds its way mux and register. Pairs 0 and 1, and pairs 2 and 3, stand
# back to back, with the tag macro between them at the centre.
lassign [master_size [dict get $data_macros 0 0]] data_width data_height
set channel      10.0
set trace_column 14.0
set pair_width   [expr {2 * $data_width + $channel}]

# The field stands two pitches above the core's centre line. The gap under
# it, beside the completion store's top corners, is the only way on every
# layer between the centre and the south-west and south-east of the core,
# and at 7.2 um it overflowed global routing (runs 14 and 15a). The gap
# over the field, under the retry pair, carried little traffic there.
set field_bottom [expr {[snap [expr {($core_bottom + $core_top - $data_height) / 2}] $macro_pitch] + 2 * $macro_pitch}]
set field_top    [expr {$field_bottom + $data_height}]

# Each macro starts on the first site at or after the edge before it
set start [dict create \
    0 [expr {$core_left + $trace_column}] \
    2 [expr {$core_right - $trace_column - 2 * $pair_width - 2 * $site_width}]]

foreach slice {0 1 2 3} {
    if {[dict exists $start $slice]} {
        set left [dict get $start $slice]
    }
    set left [snap_up $left $site_width]
    place_macro -macro_name [dict get $data_macros $slice 0] \
        -location [list $left $field_bottom] -orientation MY
    set left [snap_up [expr {$left + $data_width + $channel}] $site_width]
    place_macro -macro_name [dict get $data_macros $slice 1] \
        -location [list $left $field_bottom] -orientation R0
    set left [expr {$left + $data_width}]
}

# Tag macro at the centre, pins west towards the address logic
lassign [master_size $tag_macro] tag_width tag_height
place_macro -macro_name $tag_macro \
    -location [list [snap [expr {($core_left + $core_right - $tag_width) / 2}] $site_width] \
                    [snap [expr {($field_bottom + $field_top - $tag_height) / 2}] $macro_pitch]] \
    -orientation R0

# ----------------------------------------------------------------------------
# Retry payload pair, north-east
# ----------------------------------------------------------------------------

# The pair stands 7.5 um under the core's north edge, leaving that strip to
# the transmit output registers. Both macros have their pins
# west, towards the transmit logic: with the low macro mirrored to face the
# channel, its nets crossed the pair and overflowed global routing (run 12).
lassign [master_size [dict get $retry_macros low]] ram_width ram_height
set ram_pair_width [expr {2 * $ram_width + $channel}]
set retry_left   [snap [expr {$core_right - $trace_column - $ram_pair_width}] $site_width]
set retry_bottom [snap [expr {$core_top - 7.5 - $ram_height}] $macro_pitch]

place_macro -macro_name [dict get $retry_macros low] \
    -location [list $retry_left $retry_bottom] -orientation R0
place_macro -macro_name [dict get $retry_macros high] \
    -location [list [snap_up [expr {$retry_left + $ram_width + $channel}] $site_width] $retry_bottom] -orientation R0

# ----------------------------------------------------------------------------
# Completion store pair, south centre
# ----------------------------------------------------------------------------

# The pair stands 7.5 um above the core's south edge, leaving that strip to
# the AXI registers. Both macros have their pins east, towards the host read
# path that writes them: with the east macro facing the channel, about 770
# nets crossed it on M6 and overflowed global routing (run 12).
#
# Centred, the pair is exactly as wide as the opening in the middle of the
# data field, so each of its top corners met a data macro's bottom corner
# across the 11.5 um gap, and the router could not finish at the east one
# (run 27). Moved 21.6 um west, the east pin edge stands under the opening
# and the west corner under a way pair's channel.
set store_shift 21.6
set store_left [snap [expr {($core_left + $core_right - $ram_pair_width) / 2 - $store_shift}] $site_width]
set store_bottom [snap_up [expr {$core_bottom + 7.5}] $macro_pitch]

place_macro -macro_name [dict get $store_macros 0] \
    -location [list $store_left $store_bottom] -orientation MY
place_macro -macro_name [dict get $store_macros 1] \
    -location [list [snap_up [expr {$store_left + $ram_width + $channel}] $site_width] $store_bottom] -orientation MY

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Halos and channel mouths
# ----------------------------------------------------------------------------

# Rows stop 2 um short of every macro. Placement stays light at the ends
# of each pin channel, so the routes into it keep their way in. The global
# placer counts every blockage as fixed area inside each fence as well
# (GPL-0301 above 100%), so each mouth keeps out only 1.5 um either side.
cut_rows -halo_width_x 2 -halo_width_y 2

proc soft_blockage {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

set mouth 1.5
foreach slice {0 1 2 3} {
    set inst [$block findInst [dict get $data_macros $slice 0]]
    set x0 [expr {[[$inst getBBox] xMax] / double($dbu)}]
    set x1 [expr {$x0 + $channel}]
    soft_blockage $x0 [expr {$field_top - $mouth}] $x1 [expr {$field_top + $mouth}]
    soft_blockage $x0 [expr {$field_bottom - $mouth}] $x1 [expr {$field_bottom + $mouth}]
}
foreach pair [list [dict get $retry_macros low] [dict get $store_macros 0]] {
    set box [[$block findInst $pair] getBBox]
    set x0 [expr {[$box xMax] / double($dbu)}]
    set x1 [expr {$x0 + $channel}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    soft_blockage $x0 [expr {$y1 - $mouth}] $x1 [expr {$y1 + $mouth}]
    soft_blockage $x0 [expr {$y0 - $mouth}] $x1 [expr {$y0 + $mouth}]
}

# ----------------------------------------------------------------------------
# Trace fences
# ----------------------------------------------------------------------------

# Trace stage 1 is fenced in the west column and stage 2 in the east column,
# both across the data field's height, so the bus crosses the field once on
# M6 between them. Stage 1 registers keep their RTL name, and every other
# register of the trace pipe belongs to stage 2.
proc fence {name x0 y0 x1 y1 stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {![string match u_trace_pipe.* $inst_name] || ![[$inst getMaster] isSequential]} {
            continue
        }
        if {[string match *stage1_* $inst_name] == ($stage == 1)} {
            $group addInst $inst
            incr count
        }
    }
    puts "fence $name: $count instances"
}

# The fences end where the rows beside the outer data macros end, and on
# row boundaries, so the placer sees whole rows inside them.
set halo 2.0
set row_height 0.270
set west_edge [expr {[[[$block findInst [dict get $data_macros 0 0]] getBBox] xMin] / double($dbu) - $halo}]
set east_edge [expr {[[[$block findInst [dict get $data_macros 3 1]] getBBox] xMax] / double($dbu) + $halo}]
set fence_bottom [expr {$core_bottom + $row_height * ceil(($field_bottom - $core_bottom) / $row_height - 1e-6)}]
set fence_top    [expr {$core_bottom + $row_height * floor(($field_top - $core_bottom) / $row_height + 1e-6)}]

fence trace_stage1 $core_left $fence_bottom $west_edge $fence_top 1
fence trace_stage2 $east_edge $fence_bottom $core_right $fence_top 2

write_db $build/2_2_macros.odb
