Flat timing and targets
=======================

The flat design was timed with ``make flat-timing`` on the sign-off's
netlists and extracted parasitics: the top of top run 60 and the routed
slice of slice run 12, whose parasitics were read once for each of the six
places. Each mode and corner ran in a session of its own with the sign-off's
5% derates and 10% on the SRAMs, whose views are typical only, so every
figure on a path at an SRAM is an estimate. Every item passes: setup, hold,
the slice budget at every place, the core clock's insertion, the skew and
the hub-to-slice offset.

Release 1.0 (top run 57) had missed the insertion limit: its latest sinks,
column 1's north leg B stations, came 653.3 ps after the clock pin, 3.3 ps
over 650 ps. Top run 60 gives the stations of each side channel a tap of
their own in that channel (record top-routing, runs 60 and 61).

Slice budget at each place
--------------------------

The margin is the worst slack of the paths into, inside and out of each slice
place, at the slow corner for setup and the fast corner for hold (mode func;
shift is the same for hold and far from any setup limit):

=====  ============  ============  ============  ============  ============  ============
place  into, setup   inside        out of        into, hold    inside        out of
=====  ============  ============  ============  ============  ============  ============
0      +31.8         +57.6         +181.4        +104.8        +10.2         +52.3
1      +213.0        +57.6         +305.6        +37.4         +10.2         +46.1
2      +96.0         +57.6         +301.4        +61.5         +10.2         +49.7
3      +48.4         +57.6         +74.5         +91.6         +10.2         +51.5
4      +75.8         +57.6         +240.7        +36.2         +10.2         +52.1
5      +98.3         +57.6         +369.2        +57.7         +10.2         +51.9
=====  ============  ============  ============  ============  ============  ============

The slice budget holds at every place. The worst setup path of the flat
design is from ``u_free.ready_port`` to ``u_regs.freed_dropped[31]`` (+19.0
ps), and the worst hold path from ``pdcp_data[114]`` to
``u_ingress.data_port[114]`` (+9.1 ps).

Clocks
------

=========  ========  ======  =====  =====  =====  ======  ============
corner     clock     pins    min    mean   max    skew    hub-to-slice
=========  ========  ======  =====  =====  =====  ======  ============
slow       clk_core  52,264  511.1  557.5  626.0  114.9   15.2
slow       clk_axil  136     538.1  556.6  577.3  39.2
fast       clk_core  52,264  348.1  389.8  423.2  75.1    16.8
fast       clk_axil  136     349.5  378.4  385.0  35.5
=========  ========  ======  =====  =====  =====  ======  ============

Insertion is taken midway between early and late arrival, in ps; the shift
mode gives the same figures. Every clock limit is met. At the slow corner
the core clock's earliest sink is column 1's westbound leg B station in the
north channel (``g_column[1].u_west_b``) and its latest the ingress stage's
registers behind their clock gate (``u_ingress.stage_data[13]``). The west
column's slices come at 540 ps on average, the others' at 566 to 568 ps.
The skew leaves 5.1 ps to its limit; the plan's aim of 100 ps is not met.

Targets
-------

==========================================  ===========  ==========
target                                      limit        measured
==========================================  ===========  ==========
slice utilization at start                  63%          62.9%
widest top channel                          12 um        11.9 um
SLVT share, both levels flat                35%          8.9%
placed cells, both levels flat              about 304k   327,608
placed cells, one slice                                  49,035
placed cells, top                                        33,398
SRAMs placed                                42           42
read latency, every slice                   14 cycles    14
acknowledgment to slice state               6 cycles     5
==========================================  ===========  ==========

``make targets`` passes every item, the clock figures of the table above
included. The figures are those of the release run of 1.1 (record
signoff-levels), which rebuilt the same layouts and gave the same flat
timing as above. The cell count leaves out fill, tap and decap cells. It is
8% over the specification's figure because of the stations, the spine and
channel repeaters and the hold buffers of the routed top.

The flat gate-level runs on the routed netlists of the same run pass:
``scan-shift-slice`` and ``scan-shift-top`` (28 chains, 52,352 flops),
``sim-gate-latency`` (read latency 14 cycles from every slice, spread 0,
acknowledgment 5 cycles) and ``sim-4state-gate``.
