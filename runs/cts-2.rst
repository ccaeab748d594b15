cts-2: the project's own clock structure
========================================

cts-1 showed that the stock tree puts the clock gates near the root and then
delays the free-running registers by 1.5 ns of buffers to match, so the
latest sink came 3.82 ns after the port. cts-2 builds the structure of the
plan on the same placed database (place-4's RTL):

- Each of the 15 clock gates is moved to the centroid of the registers it
  clocks. The free-running registers of each unit (control 69, correction
  47, statistics 47 and the reset register) get one head buffer at their
  centroid.
- A trunk of three ``sg13g2_buf_16`` runs from the north clock pin down the
  centre column (x = 1051 um) to the core's middle row.
- The tree builder gets only the trunk's end net (31 heads: gates, head
  buffers and the 12 SRAM clock pins) and the 19 nets below the heads, with
  buffers every 400 um and leaf clusters of 8 (the kit's fanout limit). The
  trunk is left as built.
- The post-tree hook balances the heads. Each head is measured on the
  middle of its registers' arrival range, and buffers go in at the head's
  input until every head is within half a buffer's delay (0.13 ns at slow)
  of the latest one. 160 buffers were needed, mostly in front of the SRAM
  clock pins, which have no leaf tree behind them.
- The nets from the port to the heads get a rule of double width and
  spacing (179 nets) after timing repair.

Before balancing, the heads' inputs arrived between 1.27 and 1.53 ns; the
gated registers added 0.7 to 1.3 ns behind their gates. The statistics gate
spans the widest area (the front end by the west pins and the accumulators
beside S0 to S3), so its own registers spread over 0.43 ns, which is most of
the final spread::

    u_stats.u_cg.u_cell/CLK     input 1.432 ns, registers 2.317 to 2.746 ns
    u_correct.u_cg.u_cell/CLK   input 1.302 ns, registers 2.310 to 2.540 ns
    u_params.u_bank_e2.u_macro/A_CLK  input 1.359 ns
    Clock balance: 160 buffers, latest head 2.578 ns, spread 0.109 ns

The own clock report (``make clock-report``, placement parasitics, nominal
arrivals at every register and SRAM clock pin)::

    corner slow: insertion delay 2.607 ns (limit 3.0), earliest sink 2.196 ns, skew 0.393 ns (limit 0.6)
    corner fast: insertion delay 1.540 ns (limit 3.0), earliest sink 1.109 ns, skew 0.425 ns (limit 0.6)

Earlier versions of that report read the sign-off SDC with its 5% timing
derate, which puts a tenth of the insertion delay into the spread (0.633 ns
at slow for the same tree). The report now removes the derate, since the
derate belongs to the timing checks.

Repair after the tree, with the SDC read again, closed setup at the slow
corner from -0.227 ns (the correction gate's enable, which still has a
combinational term from ``cin_tvalid``) to +0.012 ns with 3 buffers and 16
resized cells, and hold at both corners with 688 hold buffers at a margin of
0.03 ns, 658 of them in chains to SRAM inputs.

=======================================  ========  =========  =========
figure                                   limit     cts-1      cts-2
=======================================  ========  =========  =========
insertion delay, slow (ns)               3.0       3.82       2.61
spread over all sinks, slow (ns)         0.6       1.29       0.39
spread over all sinks, fast (ns)         0.6       0.53       0.43
worst setup slack after repair (ns)                n/a        +0.012
hold buffers                                       n/a        688
utilization, cells and macros                      n/a        50.1%
=======================================  ========  =========  =========

cts-1's figures for the spread included the derate; without it they would
be a little smaller, and still over the limit at slow.

Not judged here: the figures rest on placement parasitics, and the tree has
not been extracted. The statistics unit's spread could be halved by
splitting its leaf tree in two, which was not needed to meet the limit.
