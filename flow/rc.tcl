# Wire estimates before extraction, per um of global route at the slow corner (the 1.12 margin on
# the kit's nominal capacitance included). The layers are fitted to the extraction of both
# revisions' routed designs on the nets of their worst paths. Metal5 is as thin as Metal4 in this
# kit and, in the channels under the banks, as crowded, so the platform's correlated 0.096 fF/um
# read a buf_1 load of 0.40 pF as 0.19 pF (rev2-3). The platform's resistances were 1.5 to 3.6
# times the extracted ones and made the clock arrive 0.25 ns late at global route.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 7.0E-04 -capacitance 1.45E-04
set_layer_rc -layer Metal3 -resistance 4.9E-04 -capacitance 2.26E-04
set_layer_rc -layer Metal4 -resistance 4.2E-04 -capacitance 1.96E-04
set_layer_rc -layer Metal5 -resistance 4.6E-04 -capacitance 2.37E-04
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.93841E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.62189E-04

# The cuts take the kit's LEF resistance: the platform's tenth of it made the repair of route-5
# read the reset path at -0.42 ns where sign-off read -1.06 ns.
set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
