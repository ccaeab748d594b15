rev2-2: revision 2 repeated to global routing, to read the congestion
=====================================================================

rev2-2 repeats rev2-1 on the scripts of commit 00bf9b2 (the RTL before the
solver's pipeline stage, 6 threads) through the clock tree and global
routing, so that the congestion report could be read. It gave the same
overflow, and was stopped in the incremental global route after
repair_design, which again did not finish.

::

    [INFO GRT-0096] Final congestion report:
    Total          3136469        412343           13.15%             5 /  2 / 67
    [WARNING GRT-0115] Global routing finished with congestion.
    repair_design: Inserted 319 buffers in 252 nets.
    global_route -end_incremental ...      (running at the stop)

Where the overflow is
---------------------

The congestion report lists 52 gcells, all with an overflow of one or two
tracks, and their nets all belong to the statistics unit:

=========================  ==========  =========
region (um)                direction   overflow
=========================  ==========  =========
x 700 to 900, y 900-1050   horizontal  51
x 700 to 900, y 900-1050   vertical    4
x 0 to 100, y 900-1050     horizontal  5
x 0 to 100, y 900-1050     vertical    7
=========================  ==========  =========

These are the east and west ends of the lower statistics channel (S2 and
S3, x 50 to 834 um), where every net of the channel leaves it. The nets
named include ``u_stats.memory_data_s0`` and ``memory_data_s1`` bits: the
read data of one pair crossed to the multiplexers of the other, because S0
shared a channel with S1, while its read and write words are multiplexed
with S2.

The placed picture shows the cells packed to the kit's default density of
0.65 round the statistics channels, in the centre column and under the bank
array, while the south-west and south-east corners of the core stay empty.
Cells and macros fill about half of the core, so the free rows hold cells
at about 30% on average.

What followed
-------------

- The statistics SRAMs are paired by word in both revisions (S0 faces S2,
  S1 faces S3), so that a word's write data and both of its read
  multiplexers lie in one channel.
- Revision 2's statistics channels are 100 um wide instead of 80, and its
  placement density is 0.55 (flow/config_r2.mk).
- The incremental global route that did not finish in rev2-1 and rev2-2
  followed a congested global route. With ``-allow_congestion`` removed,
  such a run now stops at global routing.
