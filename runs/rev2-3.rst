rev2-3: revision 2 on its own floorplan, from revision 1's scan netlist
=======================================================================

rev2-3 is ``make final`` with revision 2's settings (flow/config_r2.mk) at
commit 9b8e897, 6 threads, from an empty build folder that held only the
scan-inserted netlist of route-11 (``FROZEN_NETLIST``): statistics channels
of 100 um, placement density 0.55, and the closure changes of revision 1.
Its repair stage failed once on the fault that route-11 also met, and ran
again from the router's output after commit 4919d0d. The last repair
(``make fix``, commit 793121d) came later and was not run on it.

Stages
------

=====================  ===========  ===========================================
stage                  time         result
=====================  ===========  ===========================================
floorplan              1 min        core 2916.48 x 1383.48 um, 350 um under
                                    the banks
global placement       5 min        767 channel registers fixed, then released
clock tree             2 min        latest head 2.694 ns, spread 0.152 ns (est.)
global route           7 min        overflow 0; setup -0.918 ns, hold +0.030 ns
detailed route         29 min       0 violations
=====================  ===========  ===========================================

The global route ended with no overflow, where rev2-1 and rev2-2 on
revision 1's floorplan ended with 67 at the lower statistics channel's
ends. The incremental global route after repair_design, which had not
finished in those runs, took seconds.

Global route against extraction
-------------------------------

The router's output read -1.585 ns setup and -0.093 ns hold on the slow
and fast SPEF, against -0.918 ns at global route. The worst paths were the
parameter store's output multiplexer from ``u_params.tag_odd_bank[3][1]``
to ``cor_rdata_bot`` and ``cor_rdata_top`` (-1.585 to -0.043 ns), a high
fanout select that crosses under the bank array, and the statistics
entry's add from ``u_mem_s3`` A_DOUT (-1.096 ns). On this outline the
estimates missed by 0.67 ns, against 0.06 ns on revision 1.

The repair
----------

::

    round 1: worst slack max -1.585, min -0.093
      ECO clock: sinks from 2.054 to 2.784 ns, 18 balance buffers removed, 16 added
      ECO: 16 new clock-net buffers left at their size
      ECO: cells added 338, resized 67, moved 0; 721 nets to route again
    round 2: worst slack max -0.810, min -0.063
      ECO clock: sinks from 2.183 to 2.924 ns, 10 removed, 0 added
      ECO: cells added 48, resized 6, moved 0
    round 3: worst slack max +0.048, min +0.031
      ECO: cells added 12, resized 1, moved 0

The 16 balance buffers of round 1 are those that the earlier resize of new
``sg13g2_buf_1`` and ``buf_2`` cells to ``buf_4`` would have caught. The
repair now leaves them at their size, which is the cause that route-9's
record suspected for its wider clock spread.

Sign-off
--------

``signoff run signoff/deflicker_r2.toml --record -j 6`` on a checkout of
commit 793121d whose build folder links rev2-3's and route-11's, 23
minutes::

    SIGNOFF FAIL deflicker_r2 (not signed off): 28 passed; failed: slack,
    electrical; not applicable: rebuilt, levels, faults, record
    FAIL  slack        27 of 30 items passed
          fail setup/func/slow_1p08V_125C: -0.07204 ns, u_correct.cor_req$_SDFF_PP0_/Q
          to u_params.u_cg_e1.u_cell/GATE; 1 of 12414 endpoints miss
          fail hold/func/fast_1p32V_m40C: -0.037914 ns,
          u_params.gen_channel[4].capture[36]$_DFF_P_/Q to
          u_params.channel_a_odd[36]$_DFF_P_/D; 2 of 12414 endpoints miss (shift the same)
    FAIL  electrical   11 of 19 items passed
          fail slew/func/slow_1p08V_125C: 17 pins over; worst
          u_params.gen_channel[1].data[27]$_DFF_P_/D 2.889 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout24801/X
          458.7 fF (at most 300) (also at typical and fast; shift the same)
    PASS  lock, frozen, drc, lvs, ir, clocks, routing, antenna, gatesim, equiv, rtl, ...
    figures: setup_slack_ns=-0.07204 hold_slack_ns=-0.037914 power_mw=25.703
             cell_area_um2=8.076e+05 wire_length_um=2.9275e+06 die_area_um2=4.1294e+06

The frozen check passed: the layout's netlist is route-11's scan-inserted
netlist. The one setup miss is the correction's read request to the clock
gate of bank E1. The capacitance pin is ``fanout24801``, an
``sg13g2_dlygate4sd3_1`` with 17 loads: the database holds 241 delay cells
with more than one load, which the last repair turns back into buffers on
revision 1. The slew pins are its loads.

The project's own checks
------------------------

==============================  ===================  ===================  ======
check                           limit                rev2-3               result
==============================  ===================  ===================  ======
insertion delay, slow           3.0 ns               2.743 ns             pass
spread of arrivals, slow        0.6 ns               0.681 ns             fail
insertion, spread, typical      3.0 ns, 0.6 ns       1.820, 0.493 ns      pass
insertion, spread, fast         3.0 ns, 0.6 ns       1.280, 0.385 ns      pass
utilization                     56%                  52.23%               pass
standard cells                                       51,090, 805,283 um2
SRAM input hold, slow / fast    0                    +0.048 / +0.035 ns   pass
SRAM read (A_DOUT) setup, slow  0                    +0.189 ns            pass
worst SRAM read-data load       64 fF                64.1 fF (u_mem_s3)   fail
idle power                      15% of full load     10.6%                pass
views checked                                        all                  pass
pin comparison with route-11                         no difference        pass
==============================  ===================  ===================  ======

The spread comes from the same heads as on revision 1: the first round's
re-balance measured sinks from 2.054 to 2.784 ns, the second from 2.183
to 2.924 ns, and the last round leaves the heads alone.
