# Wire capacitance 30% under run r10's extraction on every layer from M2 to M7, which scripts/correlate_rc must
# fail on in both the layers and the slack:
#   scripts/correlate_rc --rc $FLOW_HOME/platforms/asap7/setRC.tcl --rc tests/cases/correlate_rc_low_cap.tcl
set_layer_rc -layer M2 -resistance 4.62311e-02 -capacitance 1.39811e-01
set_layer_rc -layer M3 -resistance 3.63251e-02 -capacitance 1.28029e-01
set_layer_rc -layer M4 -resistance 2.03083e-02 -capacitance 1.46366e-01
set_layer_rc -layer M5 -resistance 1.93005e-02 -capacitance 1.39617e-01
set_layer_rc -layer M6 -resistance 1.18619e-02 -capacitance 1.38683e-01
set_layer_rc -layer M7 -resistance 1.25311e-02 -capacitance 1.39287e-01
