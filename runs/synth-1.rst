synth-1: first whole-design synthesis and MUL_WIDTH
===================================================

We synthesised the whole RTL with Yosys and ABC against the slow corner
library, before scan, once at ``MUL_WIDTH`` 16 and once at 32, to set the
solver's multiplier width from the cell count.

=============  ========  ==============  ==========
MUL_WIDTH      cells     area um2        flip-flops
=============  ========  ==============  ==========
16             28,642    488,457         5,156
32             30,511    508,236         5,184
=============  ========  ==============  ==========

Both counts are under the planned 32,000, and 32 is the legal width nearest
it, so the design uses 32. The solver then needs 62 cycles a block against
its budget of 128. The flow's own synthesis (ORFS, ABC area script) later
gave 44,742 cells with 8,542 buffers that the floorplan removes again. The
flip-flops are about half the cell area.

Not checked here: timing of the 32-bit multiplier, which place-1 reports.
