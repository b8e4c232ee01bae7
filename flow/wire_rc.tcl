# ============================================================================
# wire_rc.tcl  --  layer parasitics for global-route estimates
# ============================================================================

# Written by scripts/layer_rc_fit.py from run 18's routed database
# (scripts/wire_lengths.tcl) and the SS SPEF extracted from it. Extracted
# wire capacitance on M6 and M7 came out 18% and 28% above the platform's
# estimate, and long M6 nets driven by small buffers missed the slew limit
# at sign-off although global-route repair had left 20% in hand. A layer
# keeps the platform's value where the fit is lower; resistance is the
# platform's.
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 0.1918 ;# fit 0.1918, platform 0.1845
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 0.1607 ;# fit 0.1607, platform 0.1540
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 0.2059 ;# fit 0.2059, platform 0.1894
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 0.1716 ;# fit 0.1695, platform 0.1716
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 0.2087 ;# fit 0.2087, platform 0.1761
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.1888 ;# fit 0.1888, platform 0.1470
