# Written by scripts/correlate_rc from 6_final.odb and SS.spef; do not edit.
# Wire capacitance of each routing layer as extracted on this block, in fF/um. The resistance, in
# kohm/um, is the platform's, because set_layer_rc clears what it is not given.
set_layer_rc -layer M2 -resistance 4.62311e-02 -capacitance 1.95792e-01
set_layer_rc -layer M3 -resistance 3.63251e-02 -capacitance 1.84478e-01
set_layer_rc -layer M4 -resistance 2.03083e-02 -capacitance 2.03730e-01
set_layer_rc -layer M5 -resistance 1.93005e-02 -capacitance 2.04770e-01
set_layer_rc -layer M6 -resistance 1.18619e-02 -capacitance 1.89713e-01
set_layer_rc -layer M7 -resistance 1.25311e-02 -capacitance 2.13881e-01
