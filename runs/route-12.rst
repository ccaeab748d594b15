route-12: revision 1 from an empty build folder, with the repair fixes
=======================================================================

route-12 is revision 1 of ``make signoff``, 8 threads, from an empty build
folder. Synthesis to routing ran at commit efd161e (``make scan`` and
``make route``, while the repair's changes were being tested on copies of
route-11), the repair stages at commit 087ae7f, and the recheck, final,
views, sign-off and own checks as ``make signoff`` at commit fe3b99a.
The stamps of every stage up to the last repair hold the same hashes at
all three commits, so each make went on from where the last had stopped.
No stamp was edited and no database was copied between builds.

Up to routing the run repeats route-11 exactly: its clock tree database
is the same file, byte for byte, and global routing ended with the same
totals (overflow 0). From the repair on it has the fixes of fix-1, fix-2
and commit 087ae7f, and the recheck stage of commit fe3b99a.

Stages
------

=====================  ===========  ===========================================
stage                  time         result
=====================  ===========  ===========================================
synthesis and scan     1 min        44,850 cells with ABC buffers, 5,558 flops
floorplan, placement   7 min        767 channel registers fixed, then released
clock tree             8 min        as route-11
global route           14 min       overflow 0, as route-11
detailed route         70 min       0 violations
repair, three rounds   77 min       see below
last repair            4 min        3 cells resized, 10 nets routed again
recheck                6 min        4 buffers at SRAM data inputs
=====================  ===========  ===========================================

The repair
----------

::

    round 1: worst slack max -0.220, min -0.066
      ECO clock: 107 balance buffers removed, 0 added
      repair_design: 56 buffers in 60 nets, 80 resized (route-11: 38 in 24)
      ECO: cells added 207, resized 110, moved 0; 752 nets to route again
    round 2: worst slack max +0.286, min -0.002
      ECO: cells added 40, resized 12, moved 0; 146 nets to route again
    round 3: worst slack max +0.306, min +0.034
      ECO: cells added 7, resized 2, moved 0; 25 nets to route again
    last repair: worst slack max +0.281, min +0.034
      ECO fix: 0 delay cells with more than one load made sg13g2_buf_4
      ECO fix: 15 pins within a tenth of a limit, 3 drivers made one size stronger
      ECO fix: cells added 0, resized 3, moved 0, 10 nets to route again

With the delay cells barred from repair_design, round 1 built its fanout
trees of buffers, and round 2 started at +0.286 ns where route-11's round
3 had started at -1.786 ns. The last repair had nothing to restore. Each
round's input is the last round's routed and extracted result, so the
figures above are measured, not estimated.

Sign-off of the last repair's layout
------------------------------------

The first sign-off run of this revision (the same ``make signoff``
recipe, before the recheck stage existed) read the last repair's layout::

    SIGNOFF FAIL deflicker (not signed off): 28 passed; failed: electrical
      fail slew/func/slow_1p08V_125C: 1 pins over; worst
      u_params.u_bank_e2.u_macro/A_DIN[31] 0.7579 ns (at most 0.5952)
    figures: setup_slack_ns=0.284566 hold_slack_ns=0.034187 power_mw=23.791

The pin's net runs from ``fanout26439``, an ``sg13g2_buf_8`` in the east
column's channel at (2190.3, 690.0), to E2's A_DIN[31] at (1669.0, 729.7)
in the west column, 574 um of half-perimeter. On round 3's extraction it
had 0.433 ns. The last repair upsized that buffer, routed its net again,
and the new route came back at 0.758 ns. The project's extraction of the
final database read exactly sign-off's figure.

The recheck stage (flow/eco_recheck.tcl) extracts the last repair's
result, and buffers every SRAM or register input over 95% of its slew
limit at slow::

    ECO recheck: u_params.u_bank_e0.u_macro/A_DIN[47], slew 0.574 ns
    ECO recheck: u_params.u_bank_e1.u_macro/A_DIN[32], slew 0.570 ns
    ECO recheck: u_params.u_bank_e2.u_macro/A_DIN[31], slew 0.758 ns
    ECO recheck: u_params.u_bank_e2.u_macro/A_DIN[41], slew 0.569 ns
    ECO recheck: cells added 4, resized 0, moved 0, 12 nets to route again

Sign-off
--------

``make signoff`` at commit fe3b99a, ``signoff run signoff/deflicker.toml
--record -j 8``::

    SIGNOFF PASS deflicker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.284566 hold_slack_ns=0.034359 power_mw=23.791
             cell_area_um2=808547 die_area_um2=4351396 drc_violations=0
      slew at slow: 0 pins over; worst u_params.u_bank_e3.u_macro/A_DIN[33] 0.561 ns (at most 0.5952)
      capacitance at slow: worst u_stats.u_mem_s2.u_macro/A_DOUT[0] 35.77 fF (at most 64)
      ir drop/VDD 0.0898% (1.08 mV), VSS 0.0835% (1 mV)

The release run of the same database (``signoff run --release``, commit
576b89d, nothing pending) also read SIGNOFF PASS, as did revision 2's
(runs/release-1.0.txt).

==============================  ===============  ===============
figure                          route-11         route-12
==============================  ===============  ===============
setup at slow (sign-off)        +0.272 ns        +0.285 ns
hold, worst corner (sign-off)   +0.007 ns        +0.034 ns
slew and capacitance pins over  15               0
clock at slow, own report       2.800, 0.598 ns  2.762, 0.554 ns
clock at typical                1.863, 0.418 ns  1.842, 0.418 ns
clock at fast                   1.313, 0.336 ns  1.300, 0.345 ns
utilization                     49.66%           49.53%
idle over full-load power       11.3%            11.2%
worst SRAM read-data load       34.1 fF          35.8 fF
hold and delay cells            1,502            1,280
==============================  ===============  ===============

The own checks in the same run passed: scan shift through all eight
chains (694 and 695 flops), the four-state reset (no control output
unknown in 455 cycles), the clock report at every corner, the design
report (SRAM input hold +0.062 ns at slow and +0.034 ns at fast, setup
from A_DOUT +0.694 ns), the SRAM report and idle power (31.26 mW
sustained, 3.50 mW idle). Every view of ``make views`` was checked against
the database and passed; the timing models matched flat timing to 5.6 ps.
No SRAM output got a buffer from the repair.
