# Layer RC set with M3 capacitance cut by 30%
# The committed set as fitted on run 010, with M3 at 0.7 times its fitted capacitance, a bad case for the check.

set_layer_rc -layer M1 -resistance 7.041750E-02 -capacitance 1.000000E-10
set_layer_rc -layer M2 -resistance 4.623110E-02 -capacitance 1.858476E-01
set_layer_rc -layer M3 -resistance 3.632510E-02 -capacitance 1.246930E-01
set_layer_rc -layer M4 -resistance 2.030830E-02 -capacitance 2.074777E-01
set_layer_rc -layer M5 -resistance 1.930050E-02 -capacitance 1.798684E-01
set_layer_rc -layer M6 -resistance 1.186717E-02 -capacitance 1.908966E-01
set_layer_rc -layer M7 -resistance 1.253110E-02 -capacitance 1.890294E-01
set_wire_rc -signal -resistance 3.231510E-02 -capacitance 1.876711E-01
set_wire_rc -clock -resistance 5.139710E-02 -capacitance 1.786631E-01

set_layer_rc -via V1 -resistance 1.752112E-02
set_layer_rc -via V2 -resistance 1.776812E-02
set_layer_rc -via V3 -resistance 1.773917E-02
set_layer_rc -via V4 -resistance 1.217467E-02
set_layer_rc -via V5 -resistance 1.220770E-02
set_layer_rc -via V6 -resistance 8.560969E-03
set_layer_rc -via V7 -resistance 8.200000E-03
set_layer_rc -via V8 -resistance 6.300000E-03
