route-1: two overflowed gcells at the statistics buffers
========================================================

Global routing of cts-1's database stopped with congestion after 30 extra
iterations, although the layers are lightly used::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          729596        115397           15.82%             0 /  0 /  0
    Metal3          885573        213088           24.06%             0 /  0 /  0
    Metal4          736590         29092            3.95%             0 /  0 /  0
    Metal5          875833         62288            7.11%             1 /  0 /  2
    [ERROR GRT-0116] Global routing finished with congestion.

Both overflowed gcells lie at x = 814 to 821 um, y = 1015 and 1073 um, on
the east edge of the statistics buffers S0 to S3, where their data nets
leave the pin channels between the macros; each is one track over
(capacity 29, usage 30). We let the global router finish with that
congestion (``-allow_congestion``), since the detailed router can move two
wires, and kept the platform's layer adjustment, which the floorplan had
already applied.

If detailed routing shows markers there, the channel exits of the
statistics pairs get a wider spacing to the logic east of them.
