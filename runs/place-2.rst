place-2: scan enable paths in the flow's SDC
============================================

After the ring fix the worst paths ended on scan-enable pins (SCE) of the
flip-flops, fed from the ``scan_en`` port with the functional 4.5 ns input
budget::

    u_solver.operand_b[20]$_SDFFCE_PN0P_/SCE   7.60   8.12   -0.52 (VIOLATED)

The flow's SDC leaves ``scan_en`` free so that shift paths get hold repair,
and so it also timed the enable tree at the functional period. The sign-off
mode ``func`` holds ``scan_en`` at 0 and removes these paths; the mode
``shift`` times them at 40 ns. The flow's copy now gives ``scan_en`` no
outside delay, with the reason written beside it.

=====================================  =======  =======
figure                                 before   after
=====================================  =======  =======
worst slack, flow SDC (ns)             -0.52    -0.20
worst slack, mode func (ns)            -0.15    -0.20
total negative slack, flow SDC (ns)    -35.47   -1.06
=====================================  =======  =======

The functional slack moved by a few tens of picoseconds between the runs,
because placement changed with the constraints.
