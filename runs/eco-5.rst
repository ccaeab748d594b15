eco-5: a third repair round on route-7's routed database
========================================================

eco-5 ran one more round of flow/eco.tcl on route-7's repaired database
(its 5_route.odb), in a scratch build, with two new steps: every driver of
a pin over its slew or capacitance limit on the extracted parasitics is
made stronger before repair_design runs, and repair_design takes no buffer
below sg13g2_buf_4. In eco-5a repair_timing had the same floor; in eco-5b it had
all buffers, and those it added were resized to sg13g2_buf_4 afterwards.
Each was measured with OpenSTA on flow/extract.tcl's slow
and fast SPEFs of the result, one corner to a session. The result was not
taken further than that; it decided the changes that route-8 and route-9
carry.

Why route-7 missed
------------------

repair_design on route-7's sign-off parasitics, in a session of its own,
left u_stats.u_mem_s1 A_DIN[15] at 1.23 ns against the SRAM's 0.595 ns: its
driver, place21997, is an sg13g2_buf_1 on 127 fF of routed wire, and
repair_design neither resized nor buffered it. Every slew failure at the
statistics SRAMs' data inputs had such a driver, either from placement or
from the second repair round, whose new nets the session times with wire
load models::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The SRAM outputs over 64 fF had no buffer at all between the macro pin and
their distant loads.

The two trials
--------------

=========================================  ===============  ===============
figure                                     eco-5a           eco-5b
=========================================  ===============  ===============
clock heads                                re-balanced      left as routed
balance buffers added                      36               0
drivers resized to sg13g2_buf_8            32               32
drivers buffered beside the pin            23 (17 SRAM)     23 (17 SRAM)
pin swaps / resizes by repair_timing       64 / 9           59 / 8
slack in the session after repair          +0.022 ns        +0.012 ns
nets routed again                          213              140
setup, slow, after routing                 -0.218 ns        -0.193 ns
hold, slow / fast                          +0.074 / +0.025  +0.042 / n/a
slew failures, slow                        0                0
capacitance failures, slow                 2 SRAM outputs   1 SRAM output
=========================================  ===============  ===============

The strong drivers cleared every slew failure and all but one or two
capacitance failures, which are new SRAM outputs at 0.07 pF. Setup did not
follow the session's figure. In both trials the worst path after routing
is route-7's own multiplier path in the solver (u_solver.operand_a[5] to
u_solver.product[39], -0.172 ns in route-7), with the same cells and stage
delays as in route-7: the session had read it as met after its pin swaps.
The launching register's clock arrives at 2.67 ns and the capturing one's
at 2.40 ns.

What followed
-------------

- The strong-driver step and the sg13g2_buf_4 floor for repair_design stay
  in flow/eco.tcl for every round.
- The repair runs three rounds. The last leaves the clock heads as they are
  and only resizes cells in repair_timing, so that every net keeps its
  extracted wire and the session's slack holds after routing.
- A useful-skew step (flow/eco_skew.tcl) in the last round delays the clock
  of a register that still misses, while its hold and launch slack allow.
