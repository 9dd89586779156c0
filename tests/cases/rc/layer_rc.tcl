set_layer_rc -layer M1 -resistance 0.00704175 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 0.00462311 -capacitance 0.184542
set_layer_rc -layer M3 -resistance 0.00363251 -capacitance 0.153955
set_layer_rc -layer M4 -resistance 0.00203083 -capacitance 0.189434
set_layer_rc -layer M5 -resistance 0.00193005 -capacitance 0.171593
set_layer_rc -layer M6 -resistance 0.00118619 -capacitance 0.176146
set_layer_rc -layer M7 -resistance 0.00125311 -capacitance 0.14703
set_layer_rc -via V1 -resistance 0.00172
set_layer_rc -via V2 -resistance 0.00172
set_layer_rc -via V3 -resistance 0.00172
set_layer_rc -via V4 -resistance 0.00118
set_layer_rc -via V5 -resistance 0.00118
set_layer_rc -via V6 -resistance 0.00082
set_wire_rc -signal -resistance 0.00323151 -capacitance 0.173323
set_wire_rc -clock -resistance 0.00513971 -capacitance 0.144549
