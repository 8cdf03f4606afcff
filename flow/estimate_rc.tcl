# Capacitance: written by scripts/correlate_rc from 6_final.odb and SS.spef of run r42. Resistance: the
# extraction rules' value at each layer's width, which is what the extraction gives a wire per length (the
# slope that scripts/correlate_rc now measures). The next run of scripts/correlate_rc --write-rc rewrites the
# whole file from one block. Do not edit.
# Wire capacitance in fF/um and resistance in kohm/um of each routing layer. The vias keep the platform's
# resistance, which the extraction uses too.
set_layer_rc -layer M2 -resistance 2.97125e-02 -capacitance 1.95792e-01
set_layer_rc -layer M3 -resistance 3.12870e-02 -capacitance 1.84478e-01
set_layer_rc -layer M4 -resistance 1.80365e-02 -capacitance 2.03730e-01
set_layer_rc -layer M5 -resistance 1.89934e-02 -capacitance 2.04770e-01
set_layer_rc -layer M6 -resistance 1.18795e-02 -capacitance 1.89713e-01
set_layer_rc -layer M7 -resistance 1.25095e-02 -capacitance 2.13881e-01
