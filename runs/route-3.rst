route-3: the antenna repair stops on a clock net with a wide rule
==================================================================

route-3 is the first run on the frozen RTL (the correction unit's input
framing on the free clock) and the fixed outline of 2886.24 x 1443.96 um.
It went through the tree, global routing and a clean detailed route, then
stopped in the antenna repair that follows detailed routing::

    [INFO DRT-0199]   Number of violations = 0.
    Took 5655 seconds: detailed_route ...
    [INFO GRT-0012] Found 110 antenna violations.
    [INFO GRT-0015] Inserted 206 diodes.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_1__leaf_clk_trunk_323725
    [ERROR GRT-0183] Net clknet_3_3__leaf_clk_trunk_323725: heap underflow during 3D maze routing.

The failing net is one of the distribution nets between the trunk and the
heads, which carried the double-width rule. The flow writes no database
between detailed routing and the end of the antenna loop, so the 94 minutes
of detailed routing were lost. route-2, on the same scripts, went through
the same loop without the error, so it depends on where the diodes land.

Fix: the rule now stays on the trunk only (the port net and the three
trunk stages' nets), and the distribution nets are routed with the default
rule. The global router had already dropped the rule on some of them to
relieve congestion.

Figures reached before the stop:

=======================================  ==========
figure                                   route-3
=======================================  ==========
worst setup slack after the tree (ns)    +0.007
hold buffers after the tree              710
global route overflow                    0
worst setup slack at global route (ns)   -0.054 (3 endpoints)
hold buffers at global route             57
detailed route violations                0
antenna violations after routing         110
=======================================  ==========

Nothing after the antenna repair was run.
