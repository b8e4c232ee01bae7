# ============================================================================
# grid.tcl  --  the power grid's definition
# ============================================================================

# Sourced by pdn.tcl, which draws the grid, and by final.tcl, which draws
# it again after routing (see there).

proc define_grid {} {
    set_voltage_domain -name CORE -power VDD -ground VSS

    # Rails on M1 and M2, straps on M5 and M6 at the platform's pitch, and a
    # mesh on M8 and M9 that the package feeds. M9 straps are the block pins.
    # M6 and M8 run the same way, so narrow M7 straps under the M9 straps
    # join them, using few of the M7 signal tracks.
    define_pdn_grid -name core -voltage_domains CORE -pins {M9}

    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.4 -offset 0.300
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.4 -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 25.0 -offset 5.528

    # No signal uses M8 or M9, so the mesh takes most of both layers: straps
    # of 2.0 um (M8's widest) with the 1.0 um that the spacing table asks
    # between straps that wide, on a 6 um pitch. Straps of 1.6 um on a 25 um
    # pitch gave a static drop of 7.4% on VDD and 9.2% on VSS at sign-off
    # (run 12c), nearly all of it in the mesh between the bumps' feed points.
    add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch  6.0 -offset 5.000
    add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch  6.0 -offset 5.000

    # Cuts from V6 up are spread wider than pdngen's default, which breaks the
    # via spacing rules of V6 and V8.
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

    # Each fakeram has its supply pins on M4; the core's M5 straps cross them.
    define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
    add_pdn_connect -grid macros -layers {M4 M5}
}
