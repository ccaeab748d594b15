route-16 and rev2-8: make signoff of commit b3bb450 (release 1.2)
==================================================================

Release 1.1 held ``scan_en`` by case analysis in both sign-off modes, at 0
in func and at 1 in shift. A port under case analysis is a constant and
starts no timed path, so no mode timed the scan-enable network: the SCE
pins of the 5,558 flip-flops, the test enables of the 17 clock gates and
the ``A_MEN`` gating of the 12 SRAMs. The timing models and the hand-off
SDC gave the chip no requirement on ``scan_en`` either. Separately, ``make
signoff`` shifted the scan chains of the scan-inserted netlist written
before the floorplan, on both revisions, so a chain broken by a later
repair would have gone unseen.

Commit b3bb450 leaves ``scan_en`` free in the shift mode, where every port
has 10 ns outside, and keeps the case analysis at 0 in func. The flow's
own copy of the constraints, which already left ``scan_en`` free, is
unchanged. ``make views`` writes a timing model of each mode and corner,
and ``make signoff`` runs the scan shift simulation on each revision's
``views/deflicker.v``.

One ``make signoff`` of that commit ran from an empty build folder on a
clean clone, at the default threads (8 for revision 1, 6 for revision 2),
from 16:32 to 19:34, 3 h 02 min. It repeated route-15 and rev2-7: every
repair round started from the same worst slacks (revision 1's round 1 at
max -0.193 and min -0.152 ns, revision 2's at -0.166 and -0.074 ns), the
design reports count the same cells, the layout pictures are equal byte for
byte, and runs/signoff.csv differs from release 1.1's only in
``timed_endpoints`` (23,683 to 30,539 on each revision), since the shift
mode now times the scan-enable network.

Verdicts and own checks::

    SIGNOFF PASS deflicker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS deflicker_r2: 30 passed; not applicable: rebuilt, levels, faults, record
    corner slow: insertion delay 2.771 ns (limit 3.0), earliest sink 2.179 ns, skew 0.542 ns (limit 0.6)
    corner slow: insertion delay 2.689 ns (limit 3.0), earliest sink 2.114 ns, skew 0.515 ns (limit 0.6)
    north order of 89 pins: same

Paths from scan_en
------------------

Sign-off writes one row per timed endpoint with its worst path's start
point (timing/MODE/CORNER/sta.tsv). Rows of the shift mode whose start
point is ``scan_en``:

========  =============  ===============  ========================
revision  corner         release 1.1 SDC  commit b3bb450
========  =============  ===============  ========================
1         slow, setup    none             5,611, worst +24.130 ns
1         slow, hold     none             5,580, worst +0.733 ns
1         fast, setup    none             5,611, worst +27.505 ns
1         fast, hold     none             5,578, worst +0.226 ns
2         slow, setup    not run          5,611, worst +22.500 ns
2         slow, hold     not run          5,576, worst +0.583 ns
2         fast, setup    not run          5,611, worst +27.057 ns
2         fast, hold     not run          5,576, worst +0.209 ns
========  =============  ===============  ========================

The release 1.1 column is ``signoff run signoff/deflicker.toml --only
slack`` on a checkout of commit c02b694 (release 1.1's constraints) whose
build folder links this run's, with its own output folder; it was run on
revision 1 alone. Revision 2's rows after the change come from the
``signoff run --release`` that followed, on the same databases and
constraints. The worst rows after the change, revision 1 and then
revision 2, at slow and then fast::

    slack  max  setup  0  24.130381  u_params.u_cg_e2.u_cell/SCE  scan_en
    slack  min  hold   0  0.732768   u_params.u_bank_e2.u_macro/A_REN  scan_en
    slack  max  setup  0  27.505418  u_params.u_cg_e2.u_cell/SCE  scan_en
    slack  min  hold   0  0.226370   u_correct.margin_count[7]$_SDFFE_PP0P_/SCE  scan_en
    slack  max  setup  0  22.500457  u_params.gen_channel[6].capture[21]$_DFF_P_/SCE  scan_en
    slack  min  hold   0  0.583409   u_params.u_bank_o0.u_macro/A_MEN  scan_en
    slack  max  setup  0  27.056599  u_params.gen_channel[6].capture[21]$_DFF_P_/SCE  scan_en
    slack  min  hold   0  0.208714   u_params.u_bank_o0.u_macro/A_MEN  scan_en

The shift mode's worst slacks moved as follows. Worst setup now starts at
``scan_en``, and worst hold equals the functional mode's, whose paths the
shift mode now times too (sign-off, setup and hold in ns):

========  ========  =================  =================
revision  corner    release 1.1        release 1.2
========  ========  =================  =================
1         slow      +25.248, +0.227    +24.130, +0.052
1         fast      +28.101, +0.048    +27.505, +0.033
2         slow      +25.102, +0.231    +22.500, +0.034
2         fast      +27.856, +0.065    +27.057, +0.030
========  ========  =================  =================

Each hand-off SDC matched sign-off to 1 ps, in both modes. Each scan
shift model holds four port timings more than the functional one (504
against 500), the setup and hold of ``scan_en``, and matched flat timing
to 6.3 ps at most. At slow, ``scan_en`` has setup 2.80 ns (rise) and hold
1.31 ns (fall) at the block's pin::

    model shift slow: 504 port timings compared, largest difference 0.0058 ns (scan_out[2] delay_rise)
    scan_en setup_rise 2.79936
    scan_en hold_fall 1.31093

Scan shift of the final netlists
--------------------------------

Before, the report of ``make signoff`` named ``build/deflicker/deflicker_scan.v``
for both revisions. Now::

    Netlist build/deflicker/views/deflicker.v: 5558 scan flops, 17 clock gates, 8 scan inputs
    Flop cells: sg13g2_sdfrbpq_1 5479, sg13g2_sdfrbpq_2 79
    Netlist build/deflicker_r2/views/deflicker.v: 5558 scan flops, 17 clock gates, 8 scan inputs
    Flop cells: sg13g2_sdfrbpq_1 5495, sg13g2_sdfrbpq_2 63

Every chain of both revisions shifted through in 951 cycles, each chain's
measured length equal to its traced one (694 and 695 flops). The repair
had resized 79 and 63 scan flops, which the scan-inserted netlist does not
show. The script's defects were applied once to revision 1's final
netlist; each failed, as it must. The two SCE defects now tie the pin low
whatever net drives it, because in the final netlist SCE is driven
through buffers and no longer by ``scan_en`` by name::

    Defect: flop u_params.channel_a_even[50]$_DFF_P_ on chain 3 has SCE tied low
    ERROR: chain 3: 129 wrong and 0 unknown bits after 695 cycles
    Defect: clock gate u_control.u_cg.u_cell has SCE tied low
    ERROR: chain 6: 42 wrong and 0 unknown bits after 695 cycles
    ERROR: chain 7: 83 wrong and 0 unknown bits after 695 cycles
    Defect: flops u_params.channel_a_even[50]$_DFF_P_ and u_params.channel_a_even[51]$_DFF_P_ on chain 3 exchange SCD
    ERROR: 1 scan flops are on no chain

The swap defect is caught by the chain trace before any simulation.

Figures
-------

================================  ==========================  ==========================
figure                            revision 1, route-16        revision 2, rev2-8
================================  ==========================  ==========================
verdict                           SIGNOFF PASS                SIGNOFF PASS
setup, slow                       +0.196 ns                   +0.116 ns
hold, fast                        +0.033 ns                   +0.030 ns
clock at slow, own report         2.771 ns, spread 0.542 ns   2.689 ns, spread 0.515 ns
utilization, own report           49.40%                      52.09%
idle power, own script            11.3%                       11.6%
cell area, sign-off               802,478 um2                 802,342 um2
power, sign-off                   23.98 mW                    25.05 mW
SRAM outputs buffered             none                        none
hand-off SDC check                pass (6 files, under 1 ps)  pass (6 files, under 1 ps)
scan shift, final netlist         pass, 8 chains              pass, 8 chains
four-state reset                  pass                        pass
pin comparison                    pass, revision 2 against 1
================================  ==========================  ==========================

``signoff run --release`` then ran on this run's databases, on the same
checkout (runs/release-1.2.txt).

Not done
--------

- The kit's extra DRC rules did not run on this run's GDS. Release 1.1's
  build, whose GDS drc-extra-2 found clean, is no longer on the machine,
  so the two GDS files were not compared.
- The idle power script writes to ``build/idle_power`` for both
  revisions. Here revision 1's run had ended before revision 2's began, as
  in earlier runs, but the two would collide if they overlapped.
