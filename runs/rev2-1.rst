rev2-1: first revision 2 run, stopped in global routing
========================================================

rev2-1 is the first run of revision 2 (flow/config_r2.mk: the north 5% of
the die height given up, the frozen scan netlist of revision 1), from a
copy of the checkout at commit 66027ce, 6 threads; the run did not reach
the repair scripts. It was stopped by hand in global routing to free the machine
for route-8 and route-9, and it decided nothing beyond the figures below.

From the logs::

    Floorplan: cells 619990 um2, macros 1302162 um2, core 2916.48 x 1383.48 um
               (nominal height 1459.08)
    placement and clock tree: 50,926 cells after the tree
    [INFO GRT-0096] Final congestion report:
    Metal2 ... 9   Metal3 ... 31   Metal4 ... 2   Metal5 ... 25   Total overflow 67
    [WARNING GRT-0115] Global routing finished with congestion.
    [INFO RSZ-0038] Inserted 319 buffers in 252 nets.    (repair_design after global routing)
    global_route -end_incremental ...                     (still running after 80 minutes)

Revision 1's global routing ended with no overflow, and its incremental
routing after the same repair took 7 seconds. The overflow of 67 is spread
over Metal3 and Metal5 gcells at 13% total usage, so it is local, most
likely at the channels that the shorter core narrows. The congestion map
was not read before the run was stopped. Nothing after global routing has
run for revision 2, and its pin comparison has run only on synthetic
inputs.
