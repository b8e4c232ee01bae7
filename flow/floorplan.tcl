# ============================================================================
# floorplan.tcl  --  outline, rows and tracks from the first synthesis
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set macros   {fakeram_256x128 fakeram_256x64 fakeram7_64x256}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

source flow/libraries.tcl

read_verilog $build/1_synth.v
link_design muang_cxl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core holds the synthesised cells and the macros at 53%, as a 4:3
# rectangle with the north edge long. Rows pair up for the rails, so the
# height is a whole number of row pairs.
set utilisation 0.53
set row_height  0.270
set site_width  0.054
set margin      1.080

set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}

set core_area   [expr {$cell_area / $utilisation}]
set core_height [expr {2 * $row_height * round(sqrt($core_area * 3.0 / 4.0) / (2 * $row_height))}]
set core_width  [expr {$site_width * round($core_height * 4.0 / 3.0 / $site_width)}]
puts [format "floorplan: cells and macros %.0f um2, core at 53%% %.3f x %.3f um" $cell_area $core_width $core_height]

# The outline was fixed at RTL freeze from the synthesis of that RTL, and
# later RTL changes keep it: the computation above is printed only, for
# comparison. The floorplan check still holds the utilisation within 0.01
# of 0.53.
set core_width  278.64
set core_height 208.98
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
puts [format "floorplan: core %.3f x %.3f um, fixed at RTL freeze, utilisation %.3f" \
    $core_width $core_height [expr {$cell_area / ($core_width * $core_height)}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site      asap7sc7p5t

source $platform/openRoad/make_tracks.tcl

write_db $build/2_1_floorplan.odb
