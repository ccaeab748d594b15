eco-1: repair on route-2's routed database stops in the router
==============================================================

``flow/eco.tcl`` was run once on route-2's routed database (after the
renaming of the balance buffers), to repair the read multiplexer and the
slew and capacitance failures with extracted parasitics.

The repair itself went as planned. From OpenRCX's extraction the session
read -3.120 ns setup and -0.046 ns hold. It buffered 52 long clock wires
(106 buffers, to a length of 300 um), repaired 41 slew, 19 fanout and 76
capacitance violations (47 buffers, 7 resized cells), and brought setup to
-0.480 ns at one endpoint (42 resized cells) and hold to +0.032 ns (5 hold
buffers). The resizer reported that it had no parasitics of its own for the
new nets (EST-0027), so these figures are optimistic. Detailed placement
then moved cells by up to 219 um, and 1,113 nets lost their wires.

The detailed router then stopped on wires that the ECO had not touched::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(106.14, 1005.48) end=(106.56, 1005.9), layer Metal2 on net net7159
    ...
    Error: eco.tcl, 65 DRT-1010

There were 91 such wires (77 on Metal2, 9 on Metal4, 4 on Metal3, one on
a Metal3 output pin net). Most lie on the pin rows of the statistics SRAMs.
They are short diagonal jogs that the first routing left at pin access
points. Read back into a new session, the router refuses them. The ECO
therefore needs those nets' wires destroyed too, or every wire destroyed
with the guides kept, which routes the whole design again. Neither was
tried in this session, and nothing was written: route-2's database is
unchanged, and the sign-off figures of route-2 stand.

The run took 34 minutes on 4 threads, most of it in the incremental global
routing (the repair's new clock buffers took the wide rule, and the router
dropped it net by net).
