route-6: the fixed outline, and the repair with sign-off's extraction in two rounds
===================================================================================

route-6 is the full flow (``make final``, 8 threads) from the frozen RTL's
scan netlist on the outline fixed at the freeze, 2,916.48 x 1,459.08 um,
with the routed-database repair of commit 0189177, which has no clock
re-balance yet.

What changed against route-5
----------------------------

route-5's repair had read the flow's extraction, with a tenth of the
technology LEF's via resistance and no corner margin, and saw its reset path
at -0.42 ns where sign-off read -1.06 ns (runs/route-5.rst). For route-6:

- flow/extract.tcl gives each cut the LEF's resistance and writes a slow
  SPEF at 1.12 times and a fast one at 0.88 times the nominal capacitance.
  On route-5's database the slow SPEF is identical to sign-off's.
- flow/eco.tcl reads those per corner, and reads the constraints after the
  parasitics. It puts a buffer beside each clock pin over 0.17 ns of slew at
  slow, runs repair_design under a 1.5 ns slew limit with a fifth of margin
  on capacitance, and puts a buffer beside each driver still over 1.5 ns that
  repair_design did not buffer (33 such drivers over the two rounds).
- The eco stage runs extraction and repair twice, so that the second round
  sees the first one's nets routed.

Stages
------

==========================  ==========  =====================================
stage                       minutes     result
==========================  ==========  =====================================
floorplan to placement      10          47% at placement
clock tree                  4           heads within 0.107 ns (placement RC)
global route                20          -0.890 ns setup (global-route RC)
detailed route              49          0 violations
repair round 1              52          from -2.530 ns; 1,099 nets rerouted
repair round 2              37          from -0.362 ns; 246 nets rerouted
final report and GDS        6
==========================  ==========  =====================================

The repair's rounds ran beside eco-4's trials and were slowed by them. The
router's result read -2.530 ns at slow on sign-off's extraction:
``u_stats.u_mem_s0`` read data through a ``nand3_1`` into 326 fF round an
SRAM (3.35 ns, 4.39 ns of slew). After round 1 the worst slack was -0.362 ns.

Result
------

Measured on a new extraction of 6_final.odb (flow/extract.tcl), with OpenSTA
at each corner in a session of its own, the project's clock report and
design report. Sign-off was not run on route-6.

==============================  ===================  ====================  ======
figure                          limit                route-6               result
==============================  ===================  ====================  ======
setup, func slow                0                    -0.250 ns             FAIL
setup TNS, slow                                      -1.44 ns
hold, slow / fast               0                    +0.021 / +0.040 ns    pass
insertion delay, slow           3.0 ns               3.374 ns              FAIL
spread of arrivals, slow        0.6 ns               1.160 ns              FAIL
insertion, spread, fast         3.0 ns, 0.6 ns       1.379, 0.382 ns       pass
utilization                     50%                  49.59%                pass
standard cells                                       52,064, 808,012 um2
hold and delay cells                                 1,153 (844 at SRAMs)
==============================  ===================  ====================  ======

The worst setup paths are ``u_stats.entry_c[0]`` (-0.250 ns) and the
solver's ``product`` register (-0.203 ns). Slew is still over at three SRAM
data inputs (``u_stats.u_mem_s2`` A_DIN[37], 2.13 ns against 0.60 ns at
slow), on nets the second round changed and did not measure again.

The clock tree misses as in route-5: the heads had been balanced on
placement estimates and the nets from the trunk route round the bank array.
eco-4 showed the re-balance on the routed database; route-7 adds it.
