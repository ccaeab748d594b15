route-12: revision 1 from an empty build folder, with the repair fixes
=======================================================================

route-12 is revision 1 of ``make signoff``, 8 threads, from an empty build
folder. Synthesis to routing ran at commit efd161e (``make scan`` and
``make route``, while the repair's changes were being tested on copies of
route-11), and every later stage at commit fe3b99a. The stamps of the
stages up to routing hold the same hashes at both commits, so make went
on from the repair. No stamp was edited and no database was copied
between builds.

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
