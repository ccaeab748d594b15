route-2: first routed design and first complete sign-off run
=============================================================

route-2 takes cts-2's database (place-4's RTL, commit 4a1738b, the outline
computed from the synthesised area) through global routing, detailed
routing, the flow's antenna loop, fill and GDS. It is the first full-size
layout of the unit.

Routing
-------

Global routing converged with no overflow, with the platform's layer
adjustment. Repair at global route took the worst setup slack from -0.465
to -0.161 ns (the solver's 32-bit product, 10 endpoints) and added 126 hold
buffers. Detailed routing reached 0 violations in 50 minutes on 8 threads;
the flow's antenna loop then found 115, 18 and twice 1 violations and
re-routed four times (283 diodes in all), which took another 90 minutes::

    Took 3001 seconds: detailed_route ...
    [INFO GRT-0012] Found 115 antenna violations.
    [INFO GRT-0015] Inserted 246 diodes.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The final report of the flow, with extracted parasitics, then showed a
failure that global routing had not::

    wns max -3.12
    _42007_/Y (sg13g2_a22oi_1)   cap 0.53 pF, slew 6.75 ns, delay 5.09 ns
    Endpoint: u_params.cor_rdata_bot[26]$_DFF_P_

The parameter store's read multiplexer picks one of seven banks' capture
registers into one output register. After detailed routing, nets of that
multiplexer run across the bank array (over 3 mm of wire on one
``a22oi_1``), which is the case that place-5 predicted. Each bank's capture
register and the output register can end up a bank array's width apart.
The fix is in the RTL, a register stage after a first multiplexer level in
each channel, and is not made in this run.

Sign-off
--------

``signoff run signoff/deflicker.toml`` in full, on this database, from a
checkout of commit 4a1738b. Before the run, 159 balance buffers whose names
equalled their nets' names were renamed (``flow/eco_names.tcl``), because
Yosys refused the final netlist. The verdict lines, with the failures:

::

    PASS  lock, design, size, bench, coverage, mutants, constrained, exceptions, sdc
    OPEN  structure    12 constant outputs, 24 unread inputs (unused stream bits)
    OPEN  electrical   slow: 153 slew, 116 capacitance and 7 fanout pins over
                       (worst _42007_/Y 591.6 fF, 7.54 ns; clkbuf_0_clk_free_u_control/X fanout 16)
    OPEN  slack        setup func slow -4.221 ns, 142 of 11,730 endpoints (parameter store read path)
                       hold func fast -0.025 ns, 3 endpoints (the ring SRAM's A_ADDR)
    OPEN  clocks       slew at typical 379.93 ps (at most 150) at 5 of 5,217 clock pins
                       (u_params.cor_rdata_bot registers)
    OPEN  rtl          96 of 5,315 registers' next states differ from the RTL
                       (u_control.counter[1][*] and others; 17 and 32 registers without a partner)
    PASS  equiv, crossings, parasitics, corners, grid, antenna, placement, macros,
          gatesim, power, routing, ir (each failed only because its pending row had nothing to hold)

The last ten were still listed as pending from before routing, so the tool
asked for their rows to be removed. LVS passed (12 of 13 items, the last
one again a stale pending row), with the SRAMs as the kit's black boxes.
DRC had not finished when this record was written: after 1 h 46 min two
groups of the deck (the latch-up rules and the main extra group) were
still running, and the groups that had finished (front end, back end,
wells and four extra groups) reported no violation. The run's verdict
line was therefore not reached.

The project's own scripts on the same database, with the flow's extracted
parasitics:

===========================================  ========  ==========================
figure                                       limit     route-2
===========================================  ========  ==========================
insertion delay, slow (ns)                   3.0       2.46
spread over all sinks, slow / fast (ns)      0.6       0.65 / 0.47 (fail at slow)
utilization, cells and macros                50%       50.39% (fail)
standard-cell area (um2)                               773,194
standard cells                                         50,822
hold and delay cells, to SRAM inputs                   830, 725
worst hold at SRAM inputs, slow / fast (ns)            +0.060 / -0.000
worst setup from A_DOUT, slow (ns)                     +0.180
idle over full-load standard-cell power      15%       11.4% (3.60 / 31.54 mW)
===========================================  ========  ==========================

Idle power is from a zero-delay simulation of the workload on the routed
netlist at the typical corner, with the SPEF of the flow's final report
(2,000 cycles of each window).

What follows
------------

- The outline is fixed for the next runs at 2886.24 x 1443.96 um, so that
  about 765,000 um2 of cells and the SRAMs give 50%.
- ``flow/eco.tcl`` repairs the routed database with extracted parasitics;
  its first use on this database stopped in the router (eco-1).
- The read multiplexer, the clock-tree fanout at the tree builder's root
  buffers, the clock slew at the multiplexer's output registers and the
  RTL comparison of ``u_control.counter`` remain open (``signoff/pending``).
