# ============================================================================
# wire_lengths.tcl  --  routed length per layer and vias of every net
# ============================================================================

read_db $::env(WIRE_LENGTHS_ODB)
set out [open $::env(WIRE_LENGTHS_OUT) w]

foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set lengths [dict create]
    set last ""
    set layer ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {$last ne ""} {
                dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            dict incr lengths via:[[$decoder getTechVia] getName] 1
            set layer [[$decoder getLayer] getName]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            dict incr lengths via:[[$decoder getVia] getName] 1
            set layer [[$decoder getLayer] getName]
        }
    }
    puts $out "[$net getName] [$net getSigType] $lengths"
}
close $out
