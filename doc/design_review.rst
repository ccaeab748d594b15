Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
review of the plan added cases 15 to 18. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - Field halves owned per frame. With frames back to back, analysis
       frame k+2 finds its half still held by the correction and is dropped,
       so only one frame in two or three is stored.
     - serious
     - Ownership per block row: the smoother writes row p of field k only
       after correction frame k-2 has fetched past line 32p+47, and
       back-pressure reaches ``ana_tready`` instead of a drop.
     - ``workload`` (no stall on either stream), ``basic`` with the streams
       a frame apart and with stalls
   * - 2
     - Unbounded gain on flat blocks. One LSB of grain around code 64 gives
       Sxx = 1,048,576 and Sxy = 2,048, so G = 512, and the output turns to
       salt and pepper.
     - serious
     - Sparse tests on minimum contrast (``Sxx < MIN_CONTRAST n^2``) and on
       the gain range (no divide); G and O formats clamp; the regression
       bias is stated in the specification.
     - ``grain``; the model's unit test of that block
   * - 3
     - Refill with no valid neighbour divides by zero after a black frame,
       a scene cut or at a corner.
     - serious
     - A sparse block with no valid neighbour gets no update and keeps its
       previous value with the valid flag clear; the outlier test needs one
       valid neighbour.
     - ``scenecut`` (scene cut, constant frame, MIN_COUNT 1025)
   * - 4
     - Solver time shrinks to 32h cycles per block for the row before a
       last row of h lines, and fits were overwritten.
     - serious
     - The solver finishes a block within 128 cycles; buffers alternate on
       every block row across frames; the analysis stream waits for a
       buffer the solver has not released.
     - ``heights`` (last rows of 1 and 20 lines); the solver's cycle
       assertion
   * - 5
     - A synchronous reset cannot pass a closed clock gate, so gated
       registers keep their power-up state through reset.
     - serious
     - Every gate's enable is ORed with the registered reset; the
       specification gives the minimum reset length of two cycles.
     - ``reset``; gate-level runs from random starts
   * - 6
     - The floorplan did not fit: two bank columns left a 287 um centre
       column and the clock trunk crossed three macros.
     - serious
     - Bank array flush east; solver, filter and ring SRAM in the west under
       the statistics buffers; clock pin and trunk in the centre column.
     - floorplan check in CI; clock tree report
   * - 7
     - The idle state left the parameter store's registers and the SRAM
       read enables toggling, a third to a half of the idle budget.
     - serious (estimate)
     - One gate per bank channel, counters gated, ``A_REN`` and ``A_WEN``
       held low while ``A_MEN`` is low, idle window after the back end
       finishes.
     - idle and full-load power of the routed design (``workload``)
   * - 8
     - Useful skew on SRAM clocks covers neither the SRAM input hold nor a
       read path that needs it, and spends the skew limit.
     - minor
     - SRAM clocks balanced with the registers; hold cells at SRAM inputs
       budgeted in the channels.
     - clock tree and hold reports after the tree
   * - 9
     - A registered ready input duplicates or halves beats.
     - minor
     - ``cout_tready`` and ``rsp_ready`` drive only the load enables of
       their output register and skid entry.
     - ``basic`` and ``packets`` with random stalls
   * - 10
     - A field completing between the first prefetch and ``cin_tuser``
       split one image between two fields.
     - minor
     - Superseded by case 15: correction frame k always uses field k and
       starts only when that field is complete.
     - ``darkframe``
   * - 11
     - One frame-size register serves two streams a frame apart.
     - minor
     - The analysis stream takes the size at its frame start, and the
       correction takes the size recorded with its field.
     - ``sizechange``
   * - 12
     - A beat taken in the cycle that samples reset is then discarded.
     - minor
     - Ready outputs clear on the edge that samples reset; beats in flight
       are discarded, as the specification states.
     - ``reset``
   * - 13
     - The kit marks the integrated clock gate cell dont_use, so the flow
       cannot size it.
     - minor
     - The ``clock_gate`` wrapper instantiates it by name and the flow leaves
       it alone; each gate drives one buffer after the tree.
     - clock tree report per gate
   * - 14
     - The 4.5 ns response output budget was read as capping insertion
       delay at 2.93 ns.
     - none
     - Not a fault: port budgets count from the mean register clock arrival.
     - port timing after the tree and after routing
   * - 15
     - With the correction half a frame behind, frame 10 was corrected with
       field 9 and frame 11 with field 10, which adds flicker.
     - serious
     - Correction frame k uses field k. ``cin_tready`` stays low before each
       frame until its field is complete, with a start margin after reset.
     - ``darkframe``, ``workload``
   * - 16
     - Rejection against a wrong first field locks the whole field: every
       sample is rejected, every block is sparse with no valid neighbour,
       and the field never recovers.
     - serious
     - A block without update keeps its value with the valid flag clear, and
       rejection is off in a block whose previous parameters are not valid.
     - ``relock``
   * - 17
     - Rejection results depended on stalls: a row was tested against field
       k-1 or k-2 depending on when field k-1 completed.
     - serious
     - Row p of frame k is always tested against row p of field k-1; the
       analysis stream waits in the rare case that row is not written yet.
     - ``basic`` with stalls and with the streams a frame apart give the
       same output
   * - 18
     - A size change written between two analysis frames reached the
       correction of the earlier frame.
     - serious
     - Each field half records the geometry it was computed for, and the
       correction takes it from there.
     - ``sizechange``
