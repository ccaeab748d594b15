place-1: the ring SRAM read feeds the filter's sums
===================================================

First run of the full design through global placement and resizing, on the
designed floorplan.

The worst paths all started at the ring SRAM's data output::

    u_outlier.u_mem_ring.u_macro/A_DOUT[31] (RM_IHPSG13_1P_256x32_c2_bm_bist)   5.436
    ...
    u_outlier.right_column[63]$_SDFFCE_PP0P_/D                                  10.683
    slack (VIOLATED)                                                            -2.954

The macro's clock-to-output at the slow corner is 5.4 ns, and the outlier
filter added the word straight into its column sums. The fix registers the
read data at the macro and takes one more cycle per block (22 instead of 21,
far inside the solver's pace).

=========================  =======  =======
figure                     before   after
=========================  =======  =======
worst slack (ns)           -2.95    -0.52
total negative slack (ns)  -44.51   -35.47
=========================  =======  =======

The other paths near the limit were the solver's 32-bit multiplier
(-0.31 ns) and the output buffers of the two output ports (-0.07 ns).
