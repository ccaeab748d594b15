# Wire estimates before extraction. The layers keep the platform's correlated values, with the
# capacitance raised by the 1.12 that sign-off applies to the kit's nominal rules at the slow
# corner. The cuts take the kit's LEF resistance: the platform's tenth of it made the repair of
# route-5 read the reset path at -0.42 ns where sign-off read -1.06 ns.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.89416E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 2.04772E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.86428E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 9.60323E-05
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.93841E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.62189E-04

set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
