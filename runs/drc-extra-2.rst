drc-extra-2: the kit's extra DRC rules on release 1.1
=====================================================

Sign-off checks the kit's main DRC rules only, so the extra rules ran once
more for release 1.1 with ``make drc-extra`` at 4 threads a revision
(``signoff/extra_rules.toml``, ``--only drc``, each revision with its own
``--out`` under ``build/drc_extra``). Because the latch-up rules alone take
three to four hours a revision, the target was started at 04:51, before
release 1.1's build had written its GDS, on the two layouts that build was
expected to repeat: route-14's revision 1 and eco-6's revision 2::

    make drc-extra DRC_EXTRA_BUILD=<route-14's build>/deflicker \
      DRC_EXTRA_R2_BUILD=<eco-6's build>/deflicker_r2

It ran beside the release build (route-15 and rev2-7) and its sign-off
runs, at the lowest priority until 07:07, when the two latch-up runs were
raised to normal priority.

The release build's ``6_final.gds`` of each revision equals the GDS that
this run read, object for object. KLayout's ``strmcmp`` compared them and
found no difference (exit status 0); the files differ only in the
library's time stamp. The same comparison between rev2-6's and eco-6's
revision 2 exited with status 1 and listed the vias that the repair had
changed::

    ERROR: Instances differ in cell deflicker
    Not in b but in a:
      VIA_Via1_XY r0 *1 1969440,342720
      ...

So the markers below are those of release 1.1's layouts.

Result
------

Neither revision has a marker. Every ``.lyrdb`` file of both runs holds no
item, and each run's GDS check found no shape of the database missing::

    PASS  drc          3 of 3 items passed, 20240 s
    Rule LU.c: 0 error(s)
    Rule LU.c1: 0 error(s)

for revision 1, and for revision 2::

    PASS  drc          3 of 3 items passed, 15699 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
            RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL deflicker_r2_extra_rules (not signed off): 1 passed; not run: ...
    Rule LU.c: 0 error(s)
    Rule LU.c1: 0 error(s)

Each run ran the main deck's 590 rules and the extra deck's 272 (``ran 862
KLayout rules``). The rules by group are those of drc-extra-1, with the
same disposition. The rules on fill (AFil, GFil, M1Fil to M5Fil, TM1Fil,
TM2Fil), pads (Pad, Padc), the seal ring (Seal) and LBE belong to the chip,
whose GDS holds those shapes. TGO, PWB, NBL, NBLB, nSDB, EXTB and Sal read
layers that the block does not draw, and MIM, Rsil, Rppd, Rhi, Sdiod,
nmosi, npnG2 and npn13G2 devices that it does not contain. The rest (wells,
implants, active, gate, contacts, latch-up, Metal1 to Metal5, vias and the
one slit rule on plain metal, Slt.c) ran on the block's own shapes.

Run time
--------

The release build held most of the machine until 07:50, and the KLayout
runs got what it left, so they took longer than in drc-extra-1. ``make drc-extra`` ended at 10:28 with exit status 0:

============================================  ==========  ==========
part                                          revision 1  revision 2
============================================  ==========  ==========
drc check in all                              20240 s     15699 s
extra deck, LU.c and LU.c1                    19874 s     15345 s
extra deck, all rules but LU and metal        12314 s     10079 s
============================================  ==========  ==========

Not checked
-----------

- Density. The block is delivered unfilled, and the kit's density rules
  are for the chip after its fill (doc/integration.rst, Fill and DRC).
- The inside of the SRAMs, which are the kit's macros.
- The release build's own files were not read by this run. They were
  compared with the files it read, as above.

The kit's notes say of the extra rule set that its rules "have not been
verified or tested and may be slower" (Klayout-DRC, note on the rule sets),
so a clean run is weaker evidence than one of the main rules.
