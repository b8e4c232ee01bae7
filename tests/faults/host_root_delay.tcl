# ============================================================================
# host_root_delay.tcl  --  plant delay cells at the clk_host tree roots
# ============================================================================

# Deliberate test bug for scripts/clock_report.tcl. The root buffers of both
# clk_host trees, the one of the clock gates and the one of the plain
# registers, are swapped for HB4xp67 delay cells, as a hold repair that did
# not skip clock nets would leave them. The database is changed in place.

set odb build/flow/6_final.odb
read_db $odb
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
if {$delay_cell eq "NULL"} {
    error "fault not planted: no HB4xp67_ASAP7_75t_L in the libraries"
}

foreach name {clknet_0_host_clock clknet_0_host_clock_regs} {
    set root [$block findNet $name]
    if {$root eq "NULL" || [$root getFirstOutput] eq "NULL"} {
        error "fault not planted: no driven net $name"
    }
    set driver [[$root getFirstOutput] getInst]
    set buffer [[$driver getMaster] getName]
    if {![string match BUF* $buffer] || ![$driver swapMaster $delay_cell]} {
        error "fault not planted: $buffer on $name could not be swapped"
    }
    puts "planted: [$driver getName] on $name, $buffer swapped for HB4xp67_ASAP7_75t_L"
}

write_db $odb
