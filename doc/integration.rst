Integration notes
=================

These notes are for the chip team that places ``deflicker`` in the
converter. The block is delivered in two revisions with the same netlist,
pins and timing budgets: revision 1 on the full outline, and revision 2,
which gives the north 5% of the height to the neighbouring block. Ports and
registers are in the interface specification, and the behaviour is in the
deflicker unit specification.

Outlines
--------

Both revisions have their origin at the die's south-west corner. The core
is inset by 10.08 um (21 sites) on the west and east and by 11.34 um (three
rows) on the south and north.

========  =================  ====================================  ==============
revision  die (um)           core (um)                             die area (um2)
========  =================  ====================================  ==============
1         2936.64 x 1481.76  (10.08, 11.34) to (2926.56, 1470.42)  4,351,396
2         2936.64 x 1406.16  (10.08, 11.34) to (2926.56, 1394.82)  4,129,386
========  =================  ====================================  ==============

Revision 2 is 75.6 um (20 rows) shorter, which is 5.1% of revision 1's die
height.

Pins
----

Signal pins are on Metal3 (west and east, 1.0 x 0.2 um at a 4.2 um pitch)
and Metal4 (north and south, 0.2 x 1.0 um at a 3.84 um pitch), on the die
edge. By edge:

- West: the analysis stream (``ana_``), centred at 78% of revision 1's core
  height.
- South: the correction stream (``cin_``), under the bank array.
- East: the corrected stream (``cout_``), at 14% of the core height.
- North: ``clk`` over the centre column, with configuration, reset and scan
  inputs to its west and scan outputs and responses to its east.

No west or east pin lies in the top 8% of revision 1's core height. The pin
table (doc/pins.rst, written by ``make pin-table`` from both floorplans)
gives every pin's layer, position and size. Between the revisions, every
west, south and east pin keeps its coordinates, layer and size, and every
north pin keeps its x position and order and moves down with the north
edge.

Supplies
--------

- ``VDD`` and ``VSS`` are TopMetal1 straps, 2.2 um wide, at a 75.6 um pitch
  from an offset of 13.6 um, alternating between the two nets across the
  core. They are the block's supply pins in the abstract.
- TopMetal2 holds no shape of the block and is left to the chip.
- Metal1 rails run along every row. Metal5 straps (1.8 um at a 16 um
  pitch) lie only over the SRAMs. The plan had Metal5 straps over the logic
  too, but pdngen could not join the rails beside them between the macros
  (PDN-0179), so the logic is fed from TopMetal1 through via stacks.
- The static IR drop limit of 3% per rail is the block's share of the
  supply. The chip's own drop from its pads to these straps adds to it.

Clock
-----

- One clock ``clk``, 120 MHz in functional mode and 25 MHz in scan shift.
  There are no other clocks and no crossings inside the block.
- The block's own tree runs from the north pin down a trunk in the centre
  column to clock gates and head buffers. The chip's tree should balance the
  block by its insertion delay.

Insertion delay is the latest clock arrival at any register or SRAM
clock pin from the ``clk`` pin, and the spread is the latest less the
earliest, from the project's clock report on each revision's final
database with its extracted parasitics:

=======  ===================  ===================  =========================
corner   revision 1           revision 2           target
=======  ===================  ===================  =========================
slow     2.771 ns, 0.542 ns   2.689 ns, 0.515 ns   3.0 ns, 0.6 ns
typical  1.870 ns, 0.423 ns   1.746 ns, 0.357 ns   3.0 ns, 0.6 ns
fast     1.336 ns, 0.351 ns   1.200 ns, 0.263 ns   3.0 ns, 0.6 ns
=======  ===================  ===================  =========================

Each cell gives the insertion delay and the spread (release 1.2, runs
route-16 and rev2-8).

- Port budgets count from the mean clock arrival at the block's registers.
  The chip balances the block's insertion delay, and only a port register's
  offset from that mean uses a port's budget.

Port budgets
------------

Each budget is the time outside the block, counted from the mean clock
arrival at the block's registers, in functional mode at the slow corner.
Hold is met with no time outside the block (``-min 0``).

================================================  =========  =======
ports                                             direction  outside
================================================  =========  =======
``ana_tdata ana_tvalid ana_tlast ana_tuser``      in         3.3 ns
``ana_tready``                                    out        3.3 ns
``cin_tdata cin_tvalid cin_tlast cin_tuser``      in         4.2 ns
``cin_tready``                                    out        4.2 ns
``cout_tdata cout_tvalid cout_tlast cout_tuser``  out        3.7 ns
``cout_tready``                                   in         3.7 ns
``cfg_data cfg_valid cfg_last rst_n``             in         4.5 ns
``cfg_ready rsp_data rsp_valid rsp_last``         out        4.5 ns
``rsp_ready scan_in``                             in         4.5 ns
``scan_out``                                      out        4.5 ns
================================================  =========  =======

Inputs are timed from an ``sg13g2_buf_4`` driver, outputs into 20 fF. In
scan shift (40 ns) every port has 10 ns outside. Only scan shift times
``scan_en``, which the functional mode holds at 0.

Reset
-----

``rst_n`` is synchronous and active low, and must be held low for at least
two cycles of ``clk``. It is timed with the configuration interface's
budget of 4.5 ns. After reset no control output is unknown (the project's
four-state reset simulation).

Streams and configuration
-------------------------

- The analysis stream (west) and the correction stream (south) each carry
  one pixel per cycle. The correction stream must play back the frames of
  the analysis stream in the same order: correction frame ``k`` is corrected
  with the field of analysis frame ``k``.
- ``cin_tready`` stays low before each frame until its field is complete.
  Without a correction stream, the analysis stream stalls within about three
  frames.
- For 2K frames the reset value of START_MARGIN (4,096 cycles) gives each
  later field a lead of about that many cycles (two lines) over its
  correction frame. A correction stream that runs further ahead waits between
  frames. Smaller frames may need a smaller margin so that the smoother never
  waits for the correction.
- ``cout_tready`` and ``rsp_ready`` drive only the load enables of their
  output register and its skid entry.
- Every configuration packet gets exactly one response packet. Analysis
  parameters are taken at the start of each analysis frame, so software can
  write the next frame's values at any time during the current one.

Test
----

``scan_en`` high selects scan shift. All 5,558 flip-flops are on eight
chains from ``scan_in[i]`` to ``scan_out[i]``, stitched in unit order:

=======  ======  =======  ======
chain    length  chain    length
=======  ======  =======  ======
0        694     4        694
1        695     5        695
2        695     6        695
3        695     7        695
=======  ======  =======  ======

The SRAMs are disabled while ``scan_en`` is high and their BIST ports are
tied off. Each clock gate is transparent while ``scan_en`` is high. The
project's scan shift simulation shifts every chain through on each
revision's final netlist (``deflicker.v`` of the views).

Power
-----

From sign-off's power check, with the activity of the testbench's
workload run, revision 1 draws 23.98 mW (route-16) and revision 2
25.05 mW (rev2-8). The project's own
script simulates the workload on the routed netlist and reads standard-cell
power at the typical corner over a sustained window of 2,000 cycles with
both streams moving, and over 2,000 idle cycles with both streams stalled
and the back end finished:

==========  ===================  ==========  =============
revision    full load            idle        idle share
==========  ===================  ==========  =============
1           31.51 mW             3.57 mW     11.3%
2           32.79 mW             3.80 mW     11.6%
==========  ===================  ==========  =============

The SRAMs add 0.15 mW at full load. The target for the idle share is 15%.

Views
-----

``make views`` writes each revision's hand-off views into the build folder
(``build/deflicker/views`` and, with revision 2's settings,
``build/deflicker_r2/views``); they are not kept in the repository.

==============================  ==============================================
file                            content
==============================  ==============================================
``deflicker.gds``               layout, with the SRAMs' GDS merged
``deflicker.lef``               abstract: signal pins, ``VDD`` and ``VSS`` on
                                TopMetal1, obstructions on Metal1 to Metal5
                                and TopMetal1, nothing on TopMetal2
``deflicker.v``                 netlist without supply pins or physical cells
``deflicker_power.v``           netlist with supply pins and every cell
``deflicker_slow.spef``         parasitics, kit's rules times 1.12
``deflicker_typ.spef``          parasitics, kit's nominal rules
``deflicker_fast.spef``         parasitics, kit's rules times 0.88
``deflicker_func_slow.lib``     timing model, functional mode, slow corner,
                                and likewise for ``func`` and ``shift`` at
                                ``slow``, ``typ`` and ``fast``
``deflicker_func_slow.sdc``     constraints, functional mode, slow corner,
                                and likewise for ``func`` and ``shift`` at
                                ``slow``, ``typ`` and ``fast``
``func.sdc``, ``shift.sdc``     the flow's own constraints of each mode, which
                                need the sign-off command's helper
``deflicker.sdc``               the flow's constraints that both modes read
==============================  ==============================================

``make views`` checks each view against the routed database and stops on a
mismatch. The abstract's pins must equal the database's pins in name, use,
layer and rectangle, and its supply pins must be on TopMetal1 alone. Both
netlists are read back and linked, and every cell and connection must match
the database. Each timing model is compared with flat timing of the routed
database at its corner and mode: setup and hold at every input within
20 ps, and clock-to-output at every output within 20 ps or 2%. On route-16
and rev2-8 the largest difference was 6.3 ps (``scan_out[2]``), and every
port timing passed at every corner: 500 in each functional model and 504 in
each scan shift model, whose four more are the setup and hold of
``scan_en``. At slow, ``scan_en`` must be set up 2.80 ns before the rising
edge of ``clk`` at the block's pin and held 1.31 ns after it (route-16).

The models leave out the constraints' 5% timing derates, which the chip's own
on-chip variation must cover; on route-12 the derates move port timing by
up to 0.28 ns at slow.

Fill and DRC
~~~~~~~~~~~~

The block is delivered unfilled. Its GDS holds no filler shapes and nothing
on TopMetal2, so the kit's density rules (for example M1.j, a global
Metal1 density of at least 35%) are the chip's, to be checked after the
chip's own fill. Sign-off checks the kit's main DRC rules. The kit's extra
rules take hours on this die and run on their own in ``make drc-extra``.
On the release 1.0 layouts (run drc-extra-1) and on the release 1.1
layouts (run drc-extra-2) of both revisions they found no marker. They
were not run on release 1.2's GDS, whose layouts repeat release 1.1's
figures exactly but were not compared with its GDS. Their rules for fill,
pads and the seal ring found no such shapes in the block and must be run
on the chip's GDS. The SRAMs are the
kit's macros and were not checked inside.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The hand-off SDC files are plain SDC, which OpenSTA reads with nothing but
the Liberty files, ``deflicker.v`` and the SPEF of the same corner. Each
holds the clock with its uncertainty and ``set_propagated_clock``, the 5%
derates, the driving cell and load of every port, and every port budget as
a ``set_input_delay`` or ``set_output_delay`` with ``-reference_pin`` on
one register clock pin. The functional mode's files also hold the case
analysis that ties ``scan_en`` to 0.

``scripts/write_handoff_sdc.tcl`` reads the flow's own constraints of the
mode as sign-off reads them: on the routed database with the corner's
parasitics, the tree marked as built and the clock propagated. The helper
then measures the clock arrival at every register clock pin (SRAMs and
clock gates aside), takes their mean, and returns the register whose
arrival is nearest that mean. The file is written by ``write_sdc`` from
the constraints as the timer holds them, so every value is the one the
helper applied. The script stops if a port delay has no reference pin or
if the delays name more than one.

The chosen register differs between corners, so each corner has a file
of its own. On route-12 the slow corner's register is 18.5 ps from the
mean at fast, and the fast corner's is 56 ps from the mean at slow.
With the wrong corner's file the check below fails, for example
by 19.5 ps on route-12's functional setup at fast.

============  ========  ======================================================
revision      corner    reference pin
============  ========  ======================================================
1 (route-16)  slow      ``u_params.gen_channel[5].data[5]$_DFF_P_/CLK``
1 (route-16)  typical   ``u_solver.product[21]$_DFFE_PP_/CLK``
1 (route-16)  fast      ``u_correct.input_last_y[3]$_DFFE_PP_/CLK``
2 (rev2-8)    slow      ``u_solver.fit_word[24]$_SDFFCE_PP0P_/CLK``
2 (rev2-8)    typical   ``u_control.min_count[5]$_SDFFE_PP0P_/CLK``
2 (rev2-8)    fast      ``u_params.gen_channel[6].data[24]$_DFF_P_/CLK``
============  ========  ======================================================

Both modes use the same pin at a corner. A new routed database will
generally give other pins.

``make handoff-sdc-check`` reads each file in plain ``sta`` on the views,
one corner to a session, and compares the worst setup and hold slack with
sign-off's figures for the same mode and corner in the sign-off report
(``SIGNOFF_REPORT``, by default the revision's own). A difference over
5 ps fails, and so does any warning while the views are read, a missing
file or a missing figure. ``make signoff-revision`` runs it after the
sign-off command. On the release 1.2 databases (route-16 and rev2-8)
every file matched sign-off to 1 ps or better (slack in ns):

========  =====  =======  ===========  ===========  ===========  ===========
revision  mode   corner   setup,       setup,       hold,        hold,
                          sign-off     hand-off     sign-off     hand-off
========  =====  =======  ===========  ===========  ===========  ===========
1         func   slow     0.195565     0.195565     0.051990     0.051990
1         func   typ      1.663762     1.663763     0.050287     0.050287
1         func   fast     2.273516     2.273516     0.032755     0.032755
1         shift  slow     24.130381    24.130382    0.051968     0.051968
1         shift  typ      26.231593    26.231594    0.050242     0.050242
1         shift  fast     27.505418    27.505419    0.032755     0.032755
2         func   slow     0.115564     0.115564     0.034478     0.034478
2         func   typ      1.491773     1.491773     0.066334     0.066334
2         func   fast     2.245591     2.245591     0.030482     0.030482
2         shift  slow     22.500457    22.500457    0.034449     0.034449
2         shift  typ      25.398371    25.398372    0.066292     0.066292
2         shift  fast     27.056599    27.056600    0.030482     0.030482
========  =====  =======  ===========  ===========  ===========  ===========

The check was seen to fail on a bad input. With the ``-max`` input delay
of ``cin_tvalid``, the start of route-12's worst functional setup path at
slow, raised from 4.2 to 4.3 ns in a copy of the file, it printed::

    check  mode  corner     sign-off     hand-off difference
    setup  func  slow      0.284566     0.184566  -0.100000  over 5 ps
    hold   func  slow      0.061666     0.061666   0.000000
    FAIL: budget_func_slow.sdc: 1 of 2 worst slacks differ from route-12.json by more than 5 ps

and exited with status 1. The file names in the last line are shortened
here.

Note that sign-off also times recovery, removal and clock gating checks.
These are OpenSTA's defaults, and the check sets them again.

Differences between the revisions
---------------------------------

Revision 2 keeps revision 1's scan-inserted netlist unchanged and redoes
everything from the floorplan on. Its floorplan differs only in the north
cut, the 100 um statistics channels and a placement density of 0.55 (see
the deflicker unit specification, Second revision).

``make pin-compare`` compares the pins of the two routed databases. On
route-16 and rev2-8 it printed::

    reference  build/deflicker/results/ihp-sg13g2/deflicker/base/6_final.odb  die 0 0 2936640 1481760
    revised    build/deflicker_r2/results/ihp-sg13g2/deflicker/base/6_final.odb  die 0 0 2936640 1406160
    coordinates in database units, 1000 per um

    edge      compared  differing  missing  extra
    west            36          0        0      0
    south           36          0        0      0
    east            36          0        0      0
    north           89          0        0      0
    supply           2          0        0      0
    other            0          0        0      0
    north order of 89 pins: same

    PASS

It was seen to fail on a bad input: with one west pin moved by one track
and two north pins swapped in a copy of revision 2's database, it printed::

    edge      compared  differing  missing  extra
    west            36          1        0      0
    south           36          0        0      0
    east            36          0        0      0
    north           89          2        0      0
    supply           2          0        0      0
    other            0          0        0      0
    north order of 89 pins: differs

    4 differences
      west ana_tdata[0]: Metal3 0 1092740 1000 1092940 became Metal3 0 1093160 1000 1093360
      north cfg_data[2]: layer and x extent Metal4 1014140 1014340 became Metal4 1010300 1010500
      north cfg_data[3]: layer and x extent Metal4 1010300 1010500 became Metal4 1014140 1014340
      north order: north pin 29 from the west is cfg_data[3] in the reference and cfg_data[2] in the revised design
    FAIL

and exited with status 1.
