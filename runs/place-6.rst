place-6: the statistics SRAMs' read multiplexers held in their channels
========================================================================

The banks and the ring register their read data at the macro, and the
placement step fixes those capture registers in the channel beside the pins
for global placement. The four statistics SRAMs have no such register. Each
read-data pin feeds two multiplexers first: the entry merge of the
read-modify-write (``entry_*``) and the solver's read word
(``sol_rd_data``), each choosing between the two macros of a pair that face
each other across a channel (S0 with S2, S1 with S3). The step left these
cells to the placer.

Where they were
---------------

In rev2-4's placed database the multiplexers and registers of the lower
pair sat south of S3, outside the channel, at y = 764 to 816 um against the
channel's 915 to 1017 um. The ``sol_rd_data`` registers that they feed drive
the solver, whose region lies under the ring and which the north cut and the
20 um wider channels had made smaller, so the placer pulled the registers
and their multiplexers towards it. The channel itself was not full (38% of
its area held cells, against 44% on revision 1). On the routed design the
repair then buffered the long read-data nets with ``wire`` buffers placed at
the west edge (x = 11 to 69 um)::

    u_stats.u_mem_s3.u_macro/A_DOUT[11] at (184, 915)
      wire24052 sg13g2_buf_4 (11, 873)
        _77803_ sg13g2_nand2b_1 (167, 816)
        _76689_ sg13g2_nand2_1 (174, 779)

Revision 1 keeps the cells in the channel, but two nets of S0 and S2
(A_DOUT[0]) still got a buffer in route-12, which the SRAM report did not
show because it measures the net up to the buffer.

The change
----------

flow/sram_channels.tcl now finds, for every SRAM read-data pin that meets
no capture register, the cells forward of the pin up to four levels and the
registers that take their result, and fixes them in the channel for global
placement:

- a cell on the net of one macro's pin goes to the first row beside that
  macro, at the pin's x;
- a cell on the nets of both facing macros (four mux2 cells) goes to the row
  midway between the two pins;
- the rest of the cone and its registers are dealt over enough rows behind
  the first to fill each by half, at the mean x of the pins that reach them.

The cells are found by query, so the same step serves both revisions, and
the netlist is unchanged. The SRAM report now also counts the read-data
nets that drive a buffer or delay cell and fails on any, and the design
report gives the worst setup from A_DOUT of each macro.

Results
-------

Run on a copy of the release 1.0 floorplans (identical up to that stage)
with commit 83de94a's placement scripts, at 4 threads for placement and 6
(revision 1) and 4 (revision 2) for the clock tree and global route::

    SRAM channel: u_stats.u_mem_s0.u_macro  0 capture, 0 input registers,  99 + 255 read cone cells, 7 rows
    SRAM channel: u_stats.u_mem_s1.u_macro  0 capture, 0 input registers, 119 + 300 read cone cells, 8 rows
    SRAM channel: u_stats.u_mem_s2.u_macro  0 capture, 0 input registers,  99 +   0 read cone cells, 1 rows
    SRAM channel: u_stats.u_mem_s3.u_macro  0 capture, 0 input registers, 119 +   0 read cone cells, 1 rows
    SRAM channel: 4 read cells shared by two macros, midway between their pins

Worst read-data load of each statistics SRAM (sram-report, slow corner;
placement estimates on 3_4_place_resized, global-route database with the
same estimates; release 1.0 routed from route-12 and rev2-4 with their slow
SPEF):

======  ==========================  ==========================  ==========================
macro   release 1.0, placed         place-6, placed             place-6, global route
======  ==========================  ==========================  ==========================
rev. 1
S0      31.2 fF, 142 um, 1 buffer   13.4 fF, 41 um              14.7 fF, 47 um
S1      25.9 fF, 108 um             14.0 fF, 44 um              15.0 fF, 51 um
S2      26.3 fF, 117 um, 1 buffer   14.2 fF, 45 um              14.5 fF, 46 um
S3      20.9 fF, 82 um              14.6 fF, 47 um              14.6 fF, 47 um
rev. 2
S0      31.7 fF, 138 um             15.7 fF, 52 um              17.0 fF, 60 um
S1      56.7 fF, 267 um, 4 buffers  15.6 fF, 52 um              16.4 fF, 56 um
S2      19.3 fF, 71 um              15.5 fF, 51 um              16.2 fF, 55 um
S3      41.1 fF, 187 um             15.4 fF, 51 um              15.1 fF, 50 um
======  ==========================  ==========================  ==========================

The banks and the ring read 7 to 21 fF on 23 to 76 um in every case. On
the routed release 1.0 databases the statistics SRAMs read 26 to 36 fF
(revision 1) and 25 to 63 fF with 30 and 29 buffered nets on S1 and S3
(revision 2).

Global route ended with no overflow on both revisions. Its worst setup
after the post-route repair is -0.758 ns on revision 2 (at
``u_stats.partial_rr[24]``, against -0.918 ns at ``u_stats.entry_rr[29]`` in
rev2-4) and -0.181 ns on revision 1 (at ``u_solver.product[33]``, against
-0.167 ns in route-12). Revision 1's wire length grew from 3.54 to 3.69 m,
because the 128 ``sol_rd_data`` registers now stay in the channels and the
solver's nets reach them there.

The worst setup from A_DOUT per macro on release 1.0 (design report, slow
corner, routed): revision 1 S0 to S3 +0.772, +1.425, +1.222, +1.406 ns;
revision 2 +0.735, +0.151, +0.730, +0.140 ns, where S1 and S3 held the
design's worst path.

Detailed routing and the repair rounds of this placement ran only in the
``make signoff`` of commit bb800c2 (route-13 and rev2-5), where revision 2
failed on a path that the held registers had drawn out (runs/route-13.rst).
place-7 holds the multiplexers alone.
