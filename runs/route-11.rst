route-11: revision 1 from an empty build folder on the closure changes
======================================================================

route-11 is ``make final`` at commit dc0b4a0, 8 threads, from an empty
build folder: the solver with its pipelined multiplier, the SRAM channel
registers placed before global placement, the statistics SRAMs paired by
word, the estimates of flow/rc.tcl with 10% repair margins, and a global
route that stops on congestion.

Stages
------

=====================  ===========  ===========================================
stage                  time         result
=====================  ===========  ===========================================
synthesis and scan     3 min        44,862 cells with ABC buffers, 5,558 flops
floorplan              1 min        utilization 47.4% before placement
global placement       5 min        767 channel registers fixed, then released
clock tree             12 min       latest head 3.125 ns, spread 0.133 ns (est.)
global route           14 min       overflow 0; setup -0.167 ns, hold -0.040 ns
detailed route         68 min       0 violations, 0 antenna violations
=====================  ===========  ===========================================

The first repair started at 02:00 and its second round wrote its database
under a pin's name, because the new clock-net test in flow/eco.tcl reused
the variable that holds the output name (the same fault as route-9's first
final). The fix (commit 4919d0d) renames that variable and changes nothing
else. It was put into the run's checkout in place, and ``make final`` ran
the repair stage again from the router's output. The stages before it are
those of commit dc0b4a0, and the repair's script is that of 4919d0d.

Global route against extraction
-------------------------------

The router's output read -0.220 ns setup and -0.066 ns hold on
flow/extract.tcl's slow and fast SPEF, against -0.167 and -0.040 ns at
global route. The estimates of flow/rc.tcl thus held within 0.06 ns. The
clock read worse: sinks from 2.394 to 3.286 ns on the SPEF.

The repair
----------

::

    round 1: worst slack max -0.220, min -0.066
      ECO clock: sinks from 2.394 to 3.286 ns, target 2.476 ns set by u_correct.u_cg.u_cell/CLK
      ECO clock: 107 balance buffers removed, 0 added
      ECO: cells added 189, resized 32, moved 0; 422 nets to route again
    round 2: worst slack max -0.191, min -0.030
      ECO clock: sinks from 2.288 to 2.922 ns, 0 removed, 3 added
      ECO: 3 new clock-net buffers left at their size
      ECO: cells added 39, resized 3, moved 0
    round 3: worst slack max -1.786, min +0.033
      sizing only: +0.072 ns in the session
      ECO: cells added 7, resized 7, moved 0

Round 2 broke setup. Its input held ``sg13g2_dlygate4sd3_1`` cells with
more than one load (303 by the end of the rounds): fanout buffers that
repair_design had put on the statistics unit's select nets
(``solver_pending``, ``write_valid``) and that hold repair had resized into
delay cells. Round 2 gave 15 of them, whose pins were over their limits,
an ``sg13g2_buf_8`` beside them, whose new nets it timed with wire-load
models (EST-0027), and after routing the select of the solver's read
register ran through a delay cell with ten loads at 1.2 ns of slew. Round 3 read +0.072 ns in the session after four new fanout
buffers that it also timed without wires, and the final database read
-1.220 ns at ``u_stats.sol_rd_data[68]`` on the slow SPEF.

The last repair
---------------

flow/eco_fix.tcl is a stage of its own after the rounds (``make fix``). It
reads the rounds' result with its extraction, turns every delay cell with
more than one load back into an ``sg13g2_buf_8``, sizes cells in place for
setup and lets hold repair put delay at the pins that need it::

    worst slack max -1.220, min +0.033
    ECO fix: 303 delay cells with more than one load made sg13g2_buf_8
    worst slack max 0.254, min 0.030
    ECO fix: cells added 232, resized or moved 303, 940 nets to route again

The last repair's figure held after routing: OpenSTA read +0.272 ns on the
final database's slow SPEF, and sign-off the same.

Sign-off
--------

``signoff run signoff/deflicker.toml --record -j 6`` on a checkout of
commit 793121d whose build folder is route-11's, 22 minutes::

    SIGNOFF FAIL deflicker (not signed off): 27 passed; failed: electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record
    FAIL  electrical   9 of 19 items passed
          fail slew/func/slow_1p08V_125C: 10 pins over; worst
          u_params.u_bank_o2.u_macro/A_DIN[47] 0.7458 ns (at most 0.5952)
          fail capacitance/func/slow_1p08V_125C: 5 pins over; worst
          hold26594/X 367.7 fF (at most 300)
          (typical: 3 slew and 4 capacitance pins, fast: 3 slew pins; shift the same)
    PASS  slack, drc, lvs, ir, clocks, routing, antenna, gatesim, equiv, rtl, power, ...
    figures: setup_slack_ns=0.27181 hold_slack_ns=0.006922 power_mw=23.819
             synth_cells=44850 cell_area_um2=8.1418e+05 wire_length_um=2.8859e+06

The checkout had no lock folder beside it, so the lock check read N/A
there; CI compares the lock. DRC ran the kit's main rules only and density
was not checked.

The slew failures are at the data inputs of the mirrored bank O2, whose
pins face up: the hold chain of ``gen_channel[6].data[15]``, whose last
cell (an ``sg13g2_buf_8`` since the last repair) drives A_DIN[15] and
A_DIN[47], stands at y = 431 um below the macro, so its wires run round it.
The capacitance failures are delay cells of the last repair's hold repair
that drive one load across a long wire (hold26594 at 1807, 711 um). Both
need the hold chains at SRAM inputs kept in the channel beside their pins,
which the placement step does for the registers but not yet for the cells
that repair adds later. This is the next work.

The project's own checks
------------------------

On the final database with the SPEF of ``make views`` for each corner:

==============================  ===================  ===================  ======
check                           limit                route-11             result
==============================  ===================  ===================  ======
insertion delay, slow           3.0 ns               2.800 ns             pass
spread of arrivals, slow        0.6 ns               0.598 ns             pass
insertion, spread, typical      3.0 ns, 0.6 ns       1.863, 0.418 ns      pass
insertion, spread, fast         3.0 ns, 0.6 ns       1.313, 0.336 ns      pass
utilization                     50%                  49.66%               pass
standard cells                                       51,612, 810,970 um2
SRAM input hold, slow / fast    0                    +0.007 / +0.016 ns   pass
SRAM read (A_DOUT) setup, slow  0                    +0.731 ns            pass
worst SRAM read-data load       64 fF                34.1 fF (u_mem_s2)   pass
idle power                      15% of full load     11.3%                pass
views checked                                        all                  pass
scan shift, 8 chains                                 694 and 695 flops    pass
==============================  ===================  ===================  ======

Idle power: 31.29 mW of standard-cell power over the sustained window and
3.52 mW idle, at typical, from the gate-level workload on 6_final.spef.

SRAM read-data loads
--------------------

Each SRAM's worst A_DOUT load at slow, from ``make sram-report``: at
global placement without the channel step (the same floorplan, run by hand
with the step left out), with it, and on the routed design:

==============================  ================  ===============  ===============
SRAM                            placed, before    placed, after    routed
==============================  ================  ===============  ===============
u_outlier.u_mem_ring            74.0 fF, 368 um   7.2 fF, 23 um    8.1 fF, 23 um
u_params.u_bank_e0              31.6 fF, 149 um   7.1 fF, 23 um    9.4 fF, 35 um
u_params.u_bank_e1              163.4 fF, 830 um  7.1 fF, 23 um    11.2 fF, 34 um
u_params.u_bank_e2              73.2 fF, 364 um   7.1 fF, 23 um    8.3 fF, 27 um
u_params.u_bank_e3              101.0 fF, 508 um  7.1 fF, 23 um    9.4 fF, 32 um
u_params.u_bank_o0              41.7 fF, 202 um   7.4 fF, 25 um    8.1 fF, 23 um
u_params.u_bank_o1              169.8 fF, 862 um  7.4 fF, 25 um    11.3 fF, 37 um
u_params.u_bank_o2              48.3 fF, 236 um   7.4 fF, 25 um    9.9 fF, 32 um
u_stats.u_mem_s0                87.1 fF, 423 um   82.8 fF, 401 um  32.0 fF, 158 um
u_stats.u_mem_s1                26.1 fF, 109 um   25.9 fF, 108 um  25.3 fF, 94 um
u_stats.u_mem_s2                79.5 fF, 385 um   77.7 fF, 375 um  34.1 fF, 123 um
u_stats.u_mem_s3                19.3 fF, 74 um    20.9 fF, 82 um   29.0 fF, 89 um
==============================  ================  ===============  ===============

Lengths are half-perimeters. The statistics SRAMs feed multiplexers, which
the step leaves to the placer; their placed figures are before the repair
of the placement and clock tree stages, after which S0 and S2 drove 32.0
and 34.1 fF once routed. The repair on the routed database buffered no
SRAM output (no A_DOUT driver in its logs).
