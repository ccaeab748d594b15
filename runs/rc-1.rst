rc-1: revision 2's wire estimates against extraction
====================================================

On revision 2 the global route read -0.918 ns of setup at slow, and the
router's output, extracted, read -1.585 ns (rev2-3 and rev2-4). On
revision 1 the two figures had been within 0.06 ns. We read both figures
again on the databases of rev2-4 and route-12 (5_1_grt with
``estimate_parasitics -global_routing`` and flow/rc.tcl, as the flow does;
5_route_eco_input with its slow and fast SPEF, as the repair reads it) and
compared the worst paths net by net.

Cause
-----

The 0.67 ns compares two different paths. The extracted worst path, from
``u_params.tag_odd_bank[3][1]`` to ``cor_rdata_bot[38]``, read +1.066 ns at
global route, so on that path the estimate missed by 2.65 ns. Most of it
lies on one net (slow corner)::

    net        driver   route M2/M3/M4/M5 (um)   C est/ext (fF)  slew est/ext (ns)  delay est/ext (ns)
    net20241   buf_1    0/2/499/1016              193 / 402       1.26 / 2.58        1.077 / 2.073
    _06150_    o21ai_1  62/569/215/0              137 / 178       1.50 / 2.14        1.771 / 2.712

- Metal5's capacitance was 0.096 fF/um, the platform's figure. Fitted
  against the extraction of about 19,000 nets it is 0.233 fF/um on both
  revisions, as Metal4's is: the two layers have the same thickness and
  pitch in this kit, and Metal5 runs as crowded over the bank array. The
  resizer therefore left a ``buf_1`` on 1.5 mm, two thirds of it Metal5,
  because it saw 0.19 pF where the extraction found 0.40 pF.
- The layers' resistance was 1.5 to 5.8 times the extracted 0.44 ohm/um,
  which made the clock arrive 0.25 to 0.30 ns late at global route.
- The routes follow their guides (routed over guide length: Metal5 1.01,
  Metal4 1.29, Metal3 0.77, Metal2 0.69) on both revisions, so the north cut
  brings no detour and no change of layer.
- Revision 1 has the same errors. Its matching path has +2.6 ns of slack,
  with no weak driver on a long Metal5 net, and its worst paths are port and
  scan paths, where the high resistance and the low capacitance cancel.
  Global route there also times the ports against the register that the
  clock tree step picked as the budgets' reference, 0.25 ns after the mean
  arrival on the extraction, where the repair picks it again.

Attempts
--------

Global-route worst setup at slow, estimate against extraction, on the
release 1.0 databases. The revision 1 column reads the constraints again
after the estimate, as the repair does. The last column is the spread of
estimate minus extraction over revision 2's 150 worst extracted
endpoints.

=====================================  ==============  ==============  ========
values                                 revision 2      revision 1      spread
                                       (ext. -1.585)   (ext. -0.220)
=====================================  ==============  ==============  ========
platform (route-12, rev2-4)            -0.918          -0.246          0.68 ns
A: Metal5 capacitance only, 0.231      -0.957          not run         not run
B: every layer fitted on all nets      -0.695          -0.181          0.29 ns
C: fitted on the worst paths' nets     -0.953          -0.221          0.24 ns
=====================================  ==============  ==============  ========

None of the three reaches 0.1 ns on revision 2's worst path. With C the
estimated clock arrivals lie within 0.05 ns of the extraction on average,
and global route's worst hold moves from -0.275 to -0.111 ns (extracted
-0.093 ns). What is left is coupling: on revision 2's worst paths the long
nets in the dense channels under the banks extract a median 14% (up to
1.4 times) above even the fitted values, with 65 to 80% of their
capacitance to neighbours, and a weak driver turns that into slew. A
per-layer table cannot follow it. A table sized for it (the 90th
percentile of capacitance) overshoots by 0.9 ns on revision 2 (-2.461 ns).

flow/rc.tcl now holds C's values (commit bb800c2)::

    Metal2  0.70 ohm/um  0.145 fF/um     (was 2.54, 0.189)
    Metal3  0.49         0.226           (was 1.54, 0.205)
    Metal4  0.42         0.196           (was 0.63, 0.186)
    Metal5  0.46         0.237           (was 0.68, 0.096)

The values are per um of global route, not of routed wire, so Metal2's
capacitance is lower: global route overstates Metal2's length by about 30%.
The placement and clock-tree estimates (``set_wire_rc``) were not changed.

Global route again on copies of the release 1.0 clock-tree databases with
C's values (not routed, not extracted): the repair inserted 392 buffers on
revision 2, against 265, and ended at -1.007 ns (``entry_rr[29]``); on
revision 1 it ended at -0.786 ns, at a ``nand2b_1`` that the repair left on
2.2 mm.

In route-13 and rev2-5, the first build with these values, the
global-route databases read -0.517 ns (revision 1) and -0.741 ns
(revision 2) with the flow's estimate, and the router's output extracted
-0.679 and -0.889 ns: a miss of 0.16 and 0.15 ns, where rev2-4 missed by
0.67 ns and route-12 by 0.20 ns (pessimistic). Over revision 2's 150 worst
extracted endpoints the spread of estimate minus extraction is 0.38 ns
(0.24 on revision 1). Revision 2's worst path is again coupling, on an
840 um Metal5 net driven by a ``nand2_2`` (0.225 pF estimated, 0.267 pF
extracted). Revision 1's worst misses are three ``nand2b_1`` drivers that
global route leaves at 0.36 to 0.39 pF against their 0.30 pF limit (slew
3.3 to 3.6 ns), which its estimate shows and only the first repair round
buffers: a capacitance and slew repair after the last change in the global
route stage would catch them, and is not in the flow yet. The global route
stage's own ``repair_timing`` line reads better than its output database
(-0.153 and -0.551 ns), because hold buffers, detailed placement and the
antenna repair come after it.

Not checked: the fast corner on its own, and the reference register that
global route takes from the clock tree step's constraints, which the flow
does not read again after the estimate.
