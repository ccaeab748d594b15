place-5: the parameter store's read multiplexer is sensitive to placement
=========================================================================

A one-line RTL change, which made the correction unit's clock gate open on
its registered ``cin_tready`` instead of the port transfer, moved the
placement enough that a path of the parameter store failed by far::

    mode func, slow corner, placement parasitics
    worst setup slack -1.710 ns, total negative slack -2.10 ns, 7 violating endpoints
      u_params      -1.710  u_params.cor_rdata_bot[37]$_DFF_P_/D
      u_solver      -0.113  u_solver.product[36]$_DFFE_PP_/D

In place-4 the same path had +0.447 ns. Each bank's read data is
registered at its macro, and then one multiplexer picks the bank into a
single output register for each row word. That register can end up about
a bank array's width (1,600 um) from one of the capture registers, which
the cycle cannot cover. The path is therefore decided by where the placer
happens to put the output register.

We backed the change out so that this landing keeps place-4's result, and
list the fix: a second register stage after a first multiplexer level in
each pair of banks' channel (two banks a channel), so that no single wire
crosses the array in one cycle; the correction's fetch has room for the
extra cycle. The clock-gate change goes in with it.

Run on the clean CI clone of commit 81a9880, which otherwise passed every
CI step.
