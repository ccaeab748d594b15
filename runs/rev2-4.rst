rev2-4: revision 2 from revision 1's scan netlist, with the repair fixes
========================================================================

rev2-4 is revision 2 of ``make signoff``, 6 threads, from an empty build
folder that took route-12's scan-inserted netlist (``FROZEN_NETLIST``).
As with route-12, the stages up to routing ran at commit efd161e, the
repair stages at 087ae7f, and the rest as ``make signoff`` at fe3b99a. Up to routing it repeats rev2-3: the repair
read the same figures on the router's output (-1.585 ns setup, -0.093 ns
hold).

Stages
------

=====================  ===========  ===========================================
stage                  time         result
=====================  ===========  ===========================================
floorplan, placement   7 min        core 2916.48 x 1383.48 um
clock tree             2 min        as rev2-3
global route           6 min        overflow 0
detailed route         37 min       0 violations
repair, three rounds   95 min       see below
last repair            5 min        1 cell resized, 2 hold cells
recheck                5 min        2 buffers at SRAM inputs
=====================  ===========  ===========================================

The repair
----------

::

    round 1: worst slack max -1.585, min -0.093
      ECO clock: sinks from 2.054 to 2.784 ns, 18 balance buffers removed, 16 added
      ECO: cells added 348, resized 136, moved 0; 1010 nets to route again
    round 2: worst slack max -0.116, min -0.046
      ECO clock: sinks from 2.171 to 2.878 ns, 4 removed, 6 added
      ECO: cells added 57, resized 30, moved 0; 226 nets to route again
    round 3: worst slack max +0.134, min +0.007
      ECO: cells added 18, resized 2, moved 0; 47 nets to route again
    last repair: worst slack max +0.140, min -0.000, then +0.140 and +0.032
      ECO fix: 0 delay cells with more than one load made sg13g2_buf_4
      ECO fix: 14 pins within a tenth of a limit, 1 drivers made one size stronger
      ECO fix: cells added 2, resized 1, moved 0, 10 nets to route again
    recheck:
      ECO recheck: u_params.u_bank_e1.u_macro/A_DIN[38], slew 0.570 ns
      ECO recheck: u_params.u_bank_e2.u_macro/A_MEN, slew 0.568 ns
      ECO recheck: cells added 2, resized 0, moved 0, 8 nets to route again

rev2-3's round 2 had started at -0.810 ns, behind the fanout trees of
delay cells. Here it starts at -0.116 ns.

Sign-off of the last repair's layout
------------------------------------

Before the recheck stage existed, the same recipe signed off the last
repair's layout of this revision::

    SIGNOFF PASS deflicker_r2: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: setup_slack_ns=0.14 hold_slack_ns=0.031784 power_mw=25.726
             cell_area_um2=8.0834e+05 die_area_um2=4.1294e+06

The project's checks passed on it too. The recheck stage then added its
two buffers, so that layout is not the one of record.

Sign-off
--------

``make signoff`` at commit fe3b99a, ``signoff run signoff/deflicker_r2.toml
--record -j 6``, after the recheck's two buffers::

    SIGNOFF PASS deflicker_r2: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: setup_slack_ns=0.139999 hold_slack_ns=0.031181 power_mw=25.726
             cell_area_um2=808371 die_area_um2=4129386 drc_violations=0
      frozen ports and logic: 0 changes
      ir drop/VDD 0.0908% (1.09 mV), VSS 0.1025% (1.23 mV)

==============================  ===============  ===============
figure                          rev2-3           rev2-4
==============================  ===============  ===============
setup at slow (sign-off)        -0.072 ns        +0.140 ns
hold, worst corner (sign-off)   -0.038 ns        +0.031 ns
slew and capacitance pins over  18               0
clock at slow, own report       2.743, 0.681 ns  2.649, 0.569 ns
clock at typical                1.820, 0.493 ns  1.745, 0.427 ns
clock at fast                   1.280, 0.385 ns  1.217, 0.329 ns
utilization                     52.23%           52.24%
idle over full-load power       10.6%            10.6%
worst SRAM read-data load       64.1 fF          62.7 fF
==============================  ===============  ===============

The own checks in the same run passed as they did before the recheck,
with the same figures, and so did the views' checks and the pin
comparison against route-12 (runs/pin-compare.txt).

Left as it is
-------------

The statistics SRAMs of this revision still need ECO buffers at their
read data: round 1 buffered 11 outputs of S1 and S3, and round 3 one more
(S3 A_DOUT[10]), as in rev2-3. On this outline their loads lie up to
210 um from the pins (S3 A_DOUT[11], 62.7 fF against 64). The placement
step holds the capture registers of the banks and the ring only, and the
statistics SRAMs feed multiplexers that the placer puts where their other
inputs are. Revision 1's statistics SRAMs need no buffer.
