place-4: committed flow through placement
=========================================

The first run with the committed flow scripts, from a clean build folder:
synthesis, scan insertion (eight chains of 652 or 653 flip-flops in unit
order), floorplan, power grid, global placement, resizing, the placement
checks and the floorplan check. It took 9 minutes on 7 threads.

Worst endpoints per unit in mode ``func`` at the slow corner (from
``scripts/report_timing.tcl``)::

    worst setup slack -0.189 ns, total negative slack -0.42 ns, 3 violating endpoints
      u_control      0.242  u_control.u_cfg_input.entry_data[0][23]$_DFFE_PP_/D
      u_correct      0.088  u_correct.u_input.in_ready$_DFF_P_/D
      u_params       0.447  u_params.gen_channel[1].capture[63]$_DFF_P_/D
      u_smoother     0.361  u_smoother.offset_product[15]$_DFFE_PP_/D
      u_solver       0.015  u_solver.product[41]$_DFFE_PP_/D
      u_stats       -0.189  u_stats.stage2_product[24]$_DFFE_PP_/D

Mode ``shift`` has 25.5 ns of slack. The worst path is the statistics unit's
16 x 10 rejection product, 2.3% of the period short, which is within the
5% that the placement stage allows. Timing repair after the clock tree is
expected to close it; if not, the product gets a second stage (the
rejection has no latency limit).

Floorplan check, all items passed::

    pass outline 2867.5 x 1436.4 um, nominal aspect ratio 1.996
    pass utilization 48.5% (cells 695855 um2, macros 1302162 um2, core 4118906 um2), limit 50.0%
    pass bank array flush east and 40 um under the north edge, channels 80 um, spacing 40 um
    pass 8 scan chains in unit order, lengths 652 652 652 652 652 652 652 653, 5217 flops

Hold at the slow corner with ideal clocks is -0.65 ns, mostly at the SRAM
inputs, which the plan repairs after the clock tree. Not run yet: clock
tree, routing and any sign-off check that needs them.
