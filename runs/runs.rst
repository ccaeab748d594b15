Runs
====

Each run below decided something, and each has a short record beside this
table. Slack is at the slow corner (1.08 V, 125 C) with placement parasitics
and ideal clocks, in the flow's own SDC (``scan_en`` free) unless the record
says otherwise. Hold is not repaired before the clock tree, so its figures
at placement are shown only to track them. cts-1's figures are from before
the post-tree repair, cts-2's to cts-4's from after it. The slack of
route-2, route-4 and route-5 is sign-off's (extracted parasitics, 5%
derate), that of eco-2 and eco-3 the flow's final report, and that of eco-4
and route-6 OpenSTA's on flow/extract.tcl's slow and fast SPEFs, which equal
sign-off's; route-7's and route-9's are sign-off's, that of eco-5 and route-8
OpenSTA's on the same SPEFs. The DRC count is the router's except for
route-5, route-7 and route-9, whose sign-off runs checked the kit's main DRC
rules clean. route-10's sign-off run was stopped after its timing checks
(slack passed, electrical failed), and its change to the repair was not
committed. eco-5 ran on the working copy of the repair scripts that
commit 2d1a0aa then took in. cts-4 is recorded with route-5. route-11's
and rev2-3's figures are sign-off's; route-11's stages up to routing ran
at commit dc0b4a0 and its repair with the scripts of 4919d0d and 793121d,
and rev2-3 ran at 9b8e897 up to routing and at 4919d0d from the repair on
(their records say how). fix-1 and fix-2 ran the last repair again on
copies of route-11's build folder; their figures are sign-off's, and fix-1's
script differs from commit 087ae7f in two places (runs/fix-1.rst). route-12
and rev2-4 are ``make signoff`` from an empty build folder, at commit efd161e
up to routing and fe3b99a after it (runs/route-12.rst); their figures are
sign-off's. place-6 and place-7 ran on copies of the release 1.0 and
route-13 floorplans, and their figures are those of global route's own end
report. route-13 and rev2-5 are ``make signoff`` of commit bb800c2 from an
empty build folder, with sign-off run on their databases afterwards
(runs/route-13.rst). drc-extra-1 ran the kit's extra DRC rules on release
1.0's GDS. grt-1 ran global route on copies of place-7's clock-tree
databases, and its figures are its hook's own. route-14 and rev2-6 are
``make signoff`` of commit baf34f6 from an empty build folder, and their
figures are sign-off's. eco-6 ran the repair again, from the routed
database on, on copies of their build folders (runs/eco-6.rst). Its row is
revision 2's, with sign-off's figures. route-15 and rev2-7 are the
``make signoff`` of commit fce37f0 from an empty build folder that release
1.1 comes from, and their figures are sign-off's. drc-extra-2 ran the kit's
extra DRC rules on GDS that equals release 1.1's object for object
(runs/drc-extra-2.rst). The area column is sign-off's cell area.

===========  ==========  ========  ========  ========  ========  =====  =============  =======
run          stage       WNS ns    TNS ns    hold ns   overflow  DRC    std cell um2   commit
===========  ==========  ========  ========  ========  ========  =====  =============  =======
synth-1      synthesis   n/a       n/a       n/a       n/a       n/a    508,236        dd1f779
place-1      placement   -2.95     -44.51    n/a       n/a       n/a    696,998        dd1f779
place-2      placement   -0.52     -35.47    -0.65     n/a       n/a    700,404        c14e87a
place-3      placement   -0.20     -1.06     n/a       n/a       n/a    n/a            c14e87a
place-4      placement   -0.19     -0.42     -0.65     n/a       n/a    695,855        32583f6
cts-1        clock tree  -1.82     -39.42    -3.01     n/a       n/a    763,447        5b2718f
route-1      global rt.  n/a       n/a       n/a       2         n/a    763,447        5b2718f
place-5      placement   -1.71     -2.10     n/a       n/a       n/a    693,671        81a9880
cts-2        clock tree  +0.012    0.00      +0.030    n/a       n/a    761,400        4a1738b
route-2      final       -4.221    -66.35    -0.025    0         0      773,194        4a1738b
route-3      det. route  -0.054    -0.1      +0.032    0         0      n/a            d194843
eco-1        ECO         -0.48     n/a       +0.032    n/a       n/a    n/a            d846f2f
cts-3        clock tree  +0.002    0.00      +0.031    n/a       n/a    n/a            d846f2f
route-4      final       -2.815    -54.98    -0.089    0         0      774,841        d846f2f
eco-2        ECO         -3.04     -283.24   -3.12     n/a       0      n/a            d846f2f
eco-3        ECO         -0.79     -5.04     +0.01     n/a       0      n/a            75bbc67
cts-4        clock tree  +0.002    n/a       n/a       n/a       n/a    n/a            3ebae91
route-5      final       -1.063    -9.44     -0.017    0         0      800,922        4afd62e
eco-4        ECO         -0.200    -1.04     +0.175    n/a       n/a    n/a            49d76a5
route-6      final       -0.250    -1.44     +0.021    0         0      808,012        0189177
route-7      final       -0.590    -3.95     +0.009    0         0      807,609        49d76a5
eco-5        ECO         -0.193    -0.75     +0.042    n/a       n/a    n/a            66027ce
rev2-1       global rt.  n/a       n/a       n/a       67        n/a    n/a            66027ce
route-8      final       -0.198    -0.81     +0.032    0         0      n/a            2d1a0aa
route-9      final       +0.016    0.00      +0.032    0         0      814,500        7f96592
route-10     final       +0.016    0.00      +0.031    0         0      n/a            7f96592
rev2-2       global rt.  n/a       n/a       n/a       67        n/a    n/a            00bf9b2
route-11     final       +0.272    0.00      +0.007    0         0      814,181        dc0b4a0
rev2-3       final       -0.072    -0.07     -0.038    0         0      807,600        4919d0d
fix-1        last rep.   +0.255    0.00      +0.033    n/a       0      808,063        087ae7f
fix-2        last rep.   +0.254    0.00      +0.033    n/a       0      n/a            087ae7f
route-12     final       +0.285    0.00      +0.034    0         0      808,547        fe3b99a
rev2-4       final       +0.140    0.00      +0.031    0         0      808,371        fe3b99a
place-6      global rt.  -0.584    n/a       n/a       0         n/a    n/a            83de94a
drc-extra-1  DRC         n/a       n/a       n/a       n/a       0      n/a            bb800c2
rev2-5       final       -0.549    -1.87     +0.034    0         0      807,421        bb800c2
route-13     final       +0.060    0.00      +0.035    0         0      807,216        bb800c2
place-7      global rt.  -0.075    n/a       n/a       0         n/a    n/a            ed7afca
grt-1        global rt.  -0.042    n/a       +0.030    0         n/a    n/a            baf34f6
route-14     final       +0.196    0.00      +0.033    0         0      802,478        baf34f6
rev2-6       final       +0.104    0.00      +0.031    0         0      802,397        baf34f6
eco-6        final       +0.116    0.00      +0.030    0         0      802,342        b4f060c
route-15     final       +0.196    0.00      +0.033    0         0      802,478        fce37f0
rev2-7       final       +0.116    0.00      +0.030    0         0      802,342        fce37f0
drc-extra-2  DRC         n/a       n/a       n/a       n/a       0      n/a            fce37f0
route-16     final       +0.196    0.00      +0.033    0         0      802,478        b3bb450
rev2-8       final       +0.116    0.00      +0.030    0         0      802,342        b3bb450
===========  ==========  ========  ========  ========  ========  =====  =============  =======

The flow scripts were still being written during place-1 to place-3, and
were first committed with place-4, so those runs used scripts that are not
in the history. synth-1 is a Yosys and ABC count outside the flow (cell area
before scan).
