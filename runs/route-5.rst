route-5: the frozen RTL routed, repaired and signed off in part
===============================================================

route-5 is the first layout of the frozen RTL (commit 3ebae91: the parameter
store's channel select registers on their own clock gates, the status
counters as separate registers) on the outline of route-4 (2,886.24 x
1,443.96 um), with the routed-database repair of commit 4afd62e as part of
``make final``. Its routed standard-cell area fixed the outline that the
next run uses.

Tree and routing
----------------

At the tree step (cts-4) the clock report read 3.010 ns insertion and 0.520
ns spread at slow with placement estimates, 10 ps over the specification's
3.0 ns; the repair after the tree met setup (+0.002 ns) and added 776 hold
buffers. Global routing had no overflow and read -0.858 ns setup (the
solver's 32 x 32 product) and -0.068 ns hold. With the antenna margin at
60% the first detailed routing took 50 minutes to 0 violations, and the
antenna check after it found none, so no reroute followed (route-4 needed
three, 98 minutes in all).

Repair on the routed database
-----------------------------

The flow's extraction of the routed design read -0.563 ns setup and -0.189
ns hold. The repair resized 46 cells, added 29 buffers for slew, fanout and
capacitance and 26 hold buffers. Its first run left two trunk nets with
partial parasitics, which sign-off's parasitics check reported::

    fail slow_1p08V_125C: 2 of 52314 loaded nets have no or partial parasitics
         (unrouted or open?): clk_trunk_224636, clk_trunk_124637

Their cells had not moved. The router had read back their wide-rule wires
and written them shorter, open at the driver (0.064 pF before, 0.027 pF
after in the flow's own extraction); eco-3 on route-4 shows the same loss.
The repair now destroys the wires of the wide-rule nets so that they are
routed again from their guides, legalises only new and resized cells, and
stops if any net is left unrouted. The second run routed 217 nets again and
passed the parasitics check. The flow's final report: -0.56 ns setup (SRAM
S0 read data to ``u_stats.entry_r``), -2.02 ns TNS, hold +0.02 ns.

Sign-off
--------

Three runs of ``signoff run signoff/deflicker.toml --record`` were made on
route-5's final database and GDS, on copies of them in a checkout of the
history's head:

- The first, with the kit's extra DRC rules, had not finished its DRC after
  more than three hours: the extra rules' latch-up group and main group ran
  on. On route-4 the main extra group finished clean after 4.2 hours and the
  latch-up group had not finished after more than 5 hours.
- The second ran with ``extra_rules = false`` in the configuration's
  ``[decks]`` table. The sign-off command leaves the extra rules out of a
  release run of a design of over 10,000 cells and prints that they were not
  run. Every check ran. Its verdict was FAIL only because the pending rows
  for DRC and for the record no longer failed.
- The third, with those two rows removed, is the complete run of record
  (runs/signoff.csv; the commit that brings this record in). Its verdict::

    SIGNOFF OPEN deflicker (not signed off): 26 passed; open: slack, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

    PASS  lock, design, size, bench, coverage, structure, crossings, equiv, rtl,
          lvs, drc, antenna, parasitics, placement, corners, grid, gatesim,
          exceptions, constrained, sdc, macros, power, ir, routing, mutants, goals
    OPEN  electrical   slow: 117 slew pins (worst _40925_/A2 3.35 ns), 119 capacitance
                       pins (worst u_smoother.smo_wdata[29] 451.4 fF); typical: 5
                       slew pins at SRAM A_DIN (0.519 ns, at most 0.476)
    OPEN  slack        setup func slow -1.063 ns, 74 of 12,280 endpoints
                       (reset register to the bank channels' clock gate enables);
                       hold fast -0.017 ns, 4 endpoints (scan_in[1] to u_stats SCD)
    OPEN  clocks       slew at typical 213 ps at 2 of 5,491 pins (u_stats registers)
    drc   note: the kit's extra rules were not run; density was not checked

DRC ran the kit's main rules (front end, back end, wells) in 28 minutes
with no marker. Figures recorded: setup -1.0634 ns, hold -0.0166 ns, power
24.18 mW, 802,609 um2 of cells, 2.98 m of wire.

The setup failure is the reset: the registered reset reaches the bank
channel gates' enables through 7 ns of buffering across the die, and a gate
enable is captured at the gate's own early clock. The read multiplexer,
route-4's failure, now misses by 0.60 ns (``tag_odd_bank[3]`` to
``cor_rdata_bot``), the four registered channel words crossing the array.

Why the routed-database repair missed these: it read the flow's own
extraction, which gives each via a tenth of the resistance in the kit's
technology LEF and has no corner margin on capacitance; sign-off reads
1.12 times the nominal capacitance at slow. Run again with the LEF's via
resistances and the margin, the same extraction gives a SPEF identical to
sign-off's slow one, and the repair's own figure for the reset path moves
from -0.42 to -1.06 ns, sign-off's. The repair also read the constraints
before the parasitics, so the port budgets' reference register was chosen on
wire-load timing and came 0.06 ns after the mean at fast, which hid the
scan_in[1] hold miss. flow/extract.tcl and flow/eco.tcl were changed for
route-6 (see its record).

The project's own checks
------------------------

==============================  ===================  ====================  ======
check                           limit                route-5               result
==============================  ===================  ====================  ======
insertion delay, slow           3.0 ns               3.139 ns              FAIL
spread of arrivals, slow        0.6 ns               0.929 ns              FAIL
spread of arrivals, typical     0.6 ns               0.647 ns              FAIL
insertion, spread, fast         3.0 ns, 0.6 ns       1.600, 0.492 ns       pass
utilization                     50%                  50.46%                FAIL
standard-cell area                                   800,922 um2
cells                                                51,895
hold and delay cells                                 1,088 (851 at SRAMs)
SRAM input hold, slow / fast    0                    +0.057 / +0.030 ns    pass
SRAM read (A_DOUT) setup, slow  0                    -0.563 ns             FAIL
==============================  ===================  ====================  ======

The utilization is over 50% on the old outline. The outline is now 2,916.48
x 1,459.08 um, which puts route-5's cells and macros at 49.5%.

=============================  ==========  ==========
figure                         route-4     route-5
=============================  ==========  ==========
setup, func slow (sign-off)    -2.815 ns   -1.063 ns
hold, worst (sign-off)         -0.089 ns   -0.017 ns
slew pins over, slow           235         117
detailed routing, minutes      98          50
standard-cell area, um2        774,841     800,922
=============================  ==========  ==========

Not run on this database when this record was written: the kit's extra DRC
rules (see above) and the idle-power script.
