cts-1: stock clock tree across the clock gates
==============================================

First clock tree, built by the flow's tree builder with clusters of 8 and
buffers every 100 um (the kit's fanout limit of 8), on place-4's database.
The figures below are from the tree step's own report, which is taken
before the project's post-tree hook re-reads the SDC and repairs timing, so
hold in particular is unrepaired here.

::

    Clock clk
       3.45 source latency u_correct.u_input.in_ready$_DFF_P_/CLK ^
      -1.42 target latency u_correct.u_cg.u_cell/CLK ^
       0.25 clock uncertainty
    --------------
       2.28 setup skew

The project's own report (``make clock-report``, placement parasitics,
every register and SRAM clock pin, rising and falling edges)::

    corner slow: insertion delay 3.815 ns (limit 3.0), earliest sink 2.521 ns, skew 1.285 ns (limit 0.6)
    FAIL: insertion delay over the limit
    FAIL: skew over the limit
    corner fast: insertion delay 1.853 ns (limit 3.0), earliest sink 1.320 ns, skew 0.530 ns (limit 0.6)
    PASS

=======================================  ========  =========
figure                                   limit     cts-1
=======================================  ========  =========
insertion delay, latest sink, slow (ns)  3.0       3.82
skew over all sinks, slow (ns)           0.6       1.29
worst setup slack (ns)                               -1.82
worst hold slack, before repair (ns)                 -3.01
standard cell area (um2)                             763,447
=======================================  ========  =========

The tree builder balances the registers behind each clock gate among
themselves, but the gates' own clock pins sit near the root, about 2 ns
before the free-running registers that compute their enables. The enable
paths then lose that time, and the free-running port registers arrive
later than the 3.0 ns insertion budget. This is the case the plan answers
with its own clock structure: the trunk down the centre column, the gates
at their units' centroids, and the gated branches balanced against the free
ones. That script is the next work; this run only shows the stock tree
cannot meet the targets.
