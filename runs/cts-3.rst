cts-3: a smaller ungated tree
=============================

route-3's tree (cts-2's scripts on the current RTL) was measured for the
power of the part that never stops: the trunk and the distribution, the
balance buffers, and the trees of the free-running registers. With
placement parasitics at the typical corner it drew 3.04 mW, of which the
free-running registers' trees took 1.41 mW (55 buffers, all ``buf_16`` from
the tree builder) and the 167 balance buffers (``buf_4``) 0.91 mW. A
gate-level idle run on the stock tree had given 16.4% of full load (over
the 15% limit), so we cut that part before routing the current RTL.

Changes:

- The leaf buffers of the free-running registers' trees become
  ``sg13g2_buf_4``. Shrinking every level of those trees spread their
  arrivals, and the spread over all sinks reached 0.611 ns at slow.
- Balance chains use ``sg13g2_buf_1``, and each balance round is legalised
  before the next one measures it. Without that, the chains in front of
  the SRAM clock pins spread out when legalised and came 0.4 ns late.
- The double-width rule stays on the trunk (route-3).
- Balance and trunk buffers get names that no net has.

::

    Clock balance: 211 buffers, latest head 2.641 ns, spread 0.119 ns
    corner slow: insertion delay 2.625 ns (limit 3.0), earliest sink 2.237 ns, skew 0.372 ns (limit 0.6)
    corner fast: insertion delay 1.550 ns (limit 3.0), earliest sink 1.149 ns, skew 0.395 ns (limit 0.6)

=========================================  =========  =========
ungated tree at typical (mW)               route-3    cts-3
=========================================  =========  =========
trunk and distribution                     0.73       0.72
balance buffers                            0.91       0.46
free-running registers' trees              1.41       0.79
total                                      3.04       1.96
=========================================  =========  =========

route-2's routed idle figure, measured afterwards with the old tree, was
11.4%, so the cut was not needed for the limit; it stays, since the tree
is in idle the largest consumer.

Repair after the tree: setup +0.002 ns, 803 hold buffers. At global route
the worst setup slack was -0.265 ns (a parameter store capture register)
and hold repair left -0.216 ns at one channel's write data register. The
run was still in detailed routing when this was written.

After route-2's sign-off showed a fanout of 16 at eight of the tree
builder's root buffers, the post-tree hook splits every clock net over 8
loads. Run on cts-3's database before repair, it left no clock net over 8
loads, with insertion 2.61 ns and spread 0.36 ns at slow, 0.37 ns at fast.
