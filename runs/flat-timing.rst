Flat timing and targets
=======================

The flat design was timed with ``make flat-timing`` on the sign-off runs'
netlists and extracted parasitics: the top of top run 39 and the routed
slice of slice flow run 7, whose parasitics were read once for each of the
six places. Each mode and corner ran in a session of its own with the
sign-off's 5% derates and 10% on the SRAMs, whose views are typical only, so
every figure on a path at an SRAM is an estimate. ``make targets`` then read
the layouts, the latency run on the flat netlist and the flat timing's
summary.

Slice budget at each place
--------------------------

The margin is the worst slack of the paths into, inside and out of each slice
place, at the slow corner for setup and the fast corner for hold (mode func;
shift is the same for hold and far from any setup limit):

=====  ============  ============  ============  ============  ============  ============
place  into, setup   inside        out of        into, hold    inside        out of
=====  ============  ============  ============  ============  ============  ============
0      +120.6        +57.6         +193.7        +127.9        +10.2         +5.2
1      +163.0        +57.6         +316.2        +79.2         +10.2         +36.9
2      +75.2         +57.6         +316.4        +83.3         +10.2         +17.1
3      +40.6         +57.6         +152.0        +128.6        +10.2         +4.5
4      +181.7        +57.6         +294.5        +82.1         +10.2         +40.6
5      +76.8         +57.6         +393.8        +72.7         +10.2         +19.1
=====  ============  ============  ============  ============  ============  ============

The slice budget holds at every place, with the stations on the leg buses and
the repeaters on the spine (record top-routing). The worst setup path of the
design is from ``u_axil.access_addr[1]`` to ``u_regs.bearer_cfg[95]`` (+14.6
ps). Hold misses by 3.0 ps at the fast corner on four scan paths between
flops of column 0's westbound station (``out_bus[87]`` to ``out_bus[90]``),
the same that the sign-off's slack check finds.

Clocks
------

=========  ========  ======  =====  =====  =====  ======  ============
corner     clock     pins    min    mean   max    skew    hub-to-slice
=========  ========  ======  =====  =====  =====  ======  ============
slow       clk_core  52,264  525.8  564.4  686.9  161.2   25.8
slow       clk_axil  136     459.9  588.7  610.9  151.0
fast       clk_core  52,264  367.9  395.7  508.0  140.1   24.4
fast       clk_axil  136     278.5  406.0  416.2  137.8
=========  ========  ======  =====  =====  =====  ======  ============

Insertion is taken midway between early and late arrival, in ps. The mean
insertion fell from 652 to 564 ps at the slow corner against top run 19, and
the hub-to-slice offset stays within its 60 ps, but the core clock's latest
sinks (687 ps) and its skew (161 ps) miss their limits of 650 and 120 ps, and
``clk_axil`` misses 120 ps of skew. The spread comes from the west column's
stations, whose routed tree spreads over 113 ps, and from the entry
registers' long delay chains; the sign-off's own clock checks (leaf slew and
port skew) pass.

Targets
-------

==========================================  ===========  ==========
target                                      limit        measured
==========================================  ===========  ==========
slice utilization at start                  63%          62.9%
widest top channel                          12 um        11.9 um
SLVT share, both levels flat                35%          9.0%
placed cells, both levels flat              about 304k   327,808
placed cells, one slice                                  49,058
placed cells, top                                        33,460
SRAMs placed                                42           42
read latency, every slice                   14 cycles    14
acknowledgment to slice state               6 cycles     5
==========================================  ===========  ==========

``make targets`` fails on the clock figures of the table above and passes
every other item. The cell count leaves out fill, tap and decap cells. It is
8% over the specification's figure because of the stations, the spine and
channel repeaters and the hold buffers of the routed top.
