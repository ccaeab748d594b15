drc-extra-1: the kit's extra DRC rules on release 1.0
=====================================================

Sign-off runs only the kit's main DRC rules on this block. Both sign-off
configurations set ``extra_rules = false``, and a release of over 10,000
cells leaves the extra rules out in any case. We ran the extra rules once on
each revision's release 1.0 layout, the final GDS of route-12 and rev2-4
that the release runs signed off, with ``make drc-extra`` at 4 threads a
revision. The checkout was commit 17b6e23 with the target and
``signoff/extra_rules.toml`` as commit bb800c2 has them, and its build
folder linked the two release build folders, which the run only read.

``signoff/extra_rules.toml`` includes the revision's own locked limits,
reads the routed database and GDS from the build folder given in its
``[vars]``, and sets ``extra_rules = true``. It includes no sign-off
configuration, because a key that an included file sets may not be given
another value, so both sign-off configurations stay as they are. The
target ran::

    signoff run signoff/extra_rules.toml --only drc -j 4 -D revision=deflicker \
      -D build=build/deflicker --out build/drc_extra/deflicker
    signoff run signoff/extra_rules.toml --only drc -j 4 -D revision=deflicker_r2 \
      -D build=build/deflicker_r2 --out build/drc_extra/deflicker_r2

The target was seen to fail. Its first attempt, before the configuration
named the SRAMs, stopped both runs after 15 s with ``the layout holds
macros with no [[macro]] entry``, and make exited with an error. A build
folder that does not exist gives ``files.odb: there is no file`` and
``SIGNOFF FAIL``.

Result
------

Neither revision has a marker. Each run checked the GDS against its
database and then ran the main deck's 590 rules and the extra deck's 272,
in nine KLayout runs. Every ``.lyrdb`` file of both runs holds no item. The
last lines of revision 1's run::

    PASS  drc          3 of 3 items passed, 15792 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
            RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL deflicker_extra_rules (not signed off): 1 passed; not run: ...

Revision 2 printed the same items and notes after 11147 s. Its report's
deck item reads ``ran 862 KLayout rules``, against 590 in the release run.
The latch-up part of the extra deck printed::

    Rule LU.c: 0 error(s)
    Rule LU.c1: 0 error(s)
    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 15427.28 seconds

The extra rules by group, with the markers of revisions 1 and 2:

==================================================  =====  ===  ===  ================================
rules                                               count  r1   r2   disposition
==================================================  =====  ===  ===  ================================
NW, pSD, Act, Gat, Cnt, CntB                        54     0    0    run on the block's cells, clean
LU.a, LU.c, LU.c1, LU.d, LU.d1                      5      0    0    run on the block's cells, clean
M1 to M5 .c .c1 .d, V1 to V4 .b1 .c1                23     0    0    run on the block's wiring, clean
Slt (metal slits)                                   44     0    0    no slits, Slt.c clean on metal
AFil, GFil, M1Fil to M5Fil, TM1Fil, TM2Fil          30     0    0    the chip's fill, none present
Pad, Padc, Seal, LBE                                47     0    0    the chip's pads and seal ring
TGO, PWB, NBL, NBLB, nSDB, EXTB, Sal                25     0    0    layers the block does not use
MIM, Rsil, Rppd, Rhi, Sdiod, nmosi, npnG2, npn13G2  44     0    0    devices the block does not use
==================================================  =====  ===  ===  ================================

Both GDS files hold 34 layers, and none of them is a filler layer
(datatype 22), TopMetal2, Passiv, dfpad, EdgeSeal, LBE, MIM, ThickGateOx,
SalBlock, nBuLay, PWell:block, nSD:block, EXTBlock or a slit layer. The
rules of the last four rows therefore ran on empty layers and say nothing
about the block. Those on fill, pads and the seal ring belong to the chip,
whose GDS holds those shapes, and the others apply only to devices that
the block does not contain.

Gat.a3, Gat.a4 and Gat.b1 are 3.3 V rules and found no ThickGateOx either.
Of the slit rules only Slt.c (Metal1 to TopMetal1 at most 30 um wide
without a slit) reads plain metal, and the block's widest straps, on
TopMetal1, are 2.2 um.

Run time
--------

The two revisions ran side by side, and ``make drc-extra`` took 263 min.
The latch-up rules LU.c and LU.c1 form one single-threaded KLayout run,
which took most of the time, so more threads would not shorten it.

============================================  ==========  ==========
part                                          revision 1  revision 2
============================================  ==========  ==========
drc check in all                              15792 s     11147 s
extra deck, LU.c and LU.c1                    15427 s     10786 s
extra deck, all rules but LU and metal        6552 s      6193 s
extra deck, LU.a, LU.d and LU.d1              1989 s      1894 s
extra deck, metal, via and slit rules         312 s       311 s
main deck, wells, front and back end          1052 s      898 s
============================================  ==========  ==========

Revision 1's die is 5% larger than revision 2's, and its LU.c run took 43%
longer.

Not checked
-----------

- Density. ``decks.density`` is not set, because the block is delivered
  unfilled. The kit's density rules, for example M1.j (minimum global
  Metal1 density of 35%), are for the chip after its fill.
- The inside of the SRAMs, which are the kit's macros and were read as
  black boxes.
- The kit's own antenna deck and Magic's rules. Antennas are checked by
  sign-off's antenna check on the routed database.
- Any layout after release 1.0. Placement changed after commit 17b6e23,
  so a new build needs its own run of ``make drc-extra``.

The kit's own notes say of the extra rule set that its rules "have not been
verified or tested and may be slower" (Klayout-DRC, note on the rule sets),
so a clean run is weaker evidence than one of the main rules.
