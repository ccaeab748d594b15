Runs
====

Each run below decided something, and each has a short record beside this
table. Slack is at the slow corner (1.08 V, 125 C) with placement parasitics
and ideal clocks, in the flow's own SDC (``scan_en`` free) unless the record
says otherwise. Hold is not repaired before the clock tree, so its figures
at placement are shown only to track them. cts-1's figures are from before
the post-tree repair, cts-2's and cts-3's from after it. route-2's slack is
sign-off's (extracted parasitics, 5% derate); its DRC count is the
router's, since sign-off's DRC had not finished.

=========  ==========  ========  ========  ========  ========  =====  =============  =======
run        stage       WNS ns    TNS ns    hold ns   overflow  DRC    std cell um2   commit
=========  ==========  ========  ========  ========  ========  =====  =============  =======
synth-1    synthesis   n/a       n/a       n/a       n/a       n/a    508,236        dd1f779
place-1    placement   -2.95     -44.51    n/a       n/a       n/a    696,998        dd1f779
place-2    placement   -0.52     -35.47    -0.65     n/a       n/a    700,404        c14e87a
place-3    placement   -0.20     -1.06     n/a       n/a       n/a    n/a            c14e87a
place-4    placement   -0.19     -0.42     -0.65     n/a       n/a    695,855        32583f6
cts-1      clock tree  -1.82     -39.42    -3.01     n/a       n/a    763,447        5b2718f
route-1    global rt.  n/a       n/a       n/a       2         n/a    763,447        5b2718f
place-5    placement   -1.71     -2.10     n/a       n/a       n/a    693,671        81a9880
cts-2      clock tree  +0.012    0.00      +0.030    n/a       n/a    761,400        4a1738b
route-2    final       -4.221    -66.35    -0.025    0         0      773,194        4a1738b
route-3    det. route  -0.054    -0.1      +0.032    0         0      n/a            d194843
eco-1      ECO         -0.48     n/a       +0.032    n/a       n/a    n/a            d846f2f
cts-3      clock tree  +0.002    0.00      +0.031    n/a       n/a    n/a            d846f2f
=========  ==========  ========  ========  ========  ========  =====  =============  =======

The flow scripts were still being written during place-1 to place-3, and
were first committed with place-4, so those runs used scripts that are not
in the history. synth-1 is a Yosys and ABC count outside the flow (cell area
before scan).
