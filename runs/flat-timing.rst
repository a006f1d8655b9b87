Flat timing and targets
=======================

The flat design was timed with ``make flat-timing`` on the sign-off runs'
netlists and extracted parasitics: the top of top run 57 and the routed
slice of slice run 12, whose parasitics were read once for each of the six
places. Each mode and corner ran in a session of its own with the sign-off's
5% derates and 10% on the SRAMs, whose views are typical only, so every
figure on a path at an SRAM is an estimate. Setup, hold, the slice budget at
every place, the skew and the hub-to-slice offset pass. The core clock's
insertion does not: its latest sinks, column 1's north leg B stations, come
653.3 ps after the clock pin, 3.3 ps over the limit of 650 ps, so the run
ends in FAIL (``signoff/pending``).

Slice budget at each place
--------------------------

The margin is the worst slack of the paths into, inside and out of each slice
place, at the slow corner for setup and the fast corner for hold (mode func;
shift is the same for hold and far from any setup limit):

=====  ============  ============  ============  ============  ============  ============
place  into, setup   inside        out of        into, hold    inside        out of
=====  ============  ============  ============  ============  ============  ============
0      +60.0         +57.6         +163.3        +95.2         +10.2         +15.2
1      +192.2        +57.6         +365.8        +44.5         +10.2         +19.0
2      +74.5         +57.6         +297.4        +55.2         +10.2         +18.1
3      +77.5         +57.6         +85.1         +84.9         +10.2         +14.0
4      +84.8         +57.6         +269.6        +45.0         +10.2         +21.0
5      +75.7         +57.6         +380.3        +54.0         +10.2         +17.2
=====  ============  ============  ============  ============  ============  ============

The slice budget holds at every place. The worst setup path of the flat
design is from ``u_free.ready_port`` to ``u_regs.freed_dropped[31]`` (+30.9
ps), and the worst hold path from ``pdcp_free_ready`` to
``u_free.ready_port`` (+4.1 ps).

Clocks
------

=========  ========  ======  =====  =====  =====  ======  ============
corner     clock     pins    min    mean   max    skew    hub-to-slice
=========  ========  ======  =====  =====  =====  ======  ============
slow       clk_core  52,264  541.9  569.1  653.3  111.4   20.8
slow       clk_axil  136     568.0  585.8  601.0  32.9
fast       clk_core  52,264  358.0  400.4  468.8  110.8   21.8
fast       clk_axil  136     349.4  403.2  409.8  60.4
=========  ========  ======  =====  =====  =====  ======  ============

Insertion is taken midway between early and late arrival, in ps; the shift
mode gives the same figures. The skew, the hub-to-slice offset and
``clk_axil``'s limits are met. The core clock's insertion is 3.3 ps over its
limit, at the north stations of column 1, whose tree also serves the south
stations (record top-routing, runs 54 to 59, for the attempts).

Targets
-------

==========================================  ===========  ==========
target                                      limit        measured
==========================================  ===========  ==========
slice utilization at start                  63%          62.9%
widest top channel                          12 um        11.9 um
SLVT share, both levels flat                35%          9.0%
placed cells, both levels flat              about 304k   327,910
placed cells, one slice                                  49,058
placed cells, top                                        33,562
SRAMs placed                                42           42
read latency, every slice                   14 cycles    14
acknowledgment to slice state               6 cycles     5
==========================================  ===========  ==========

``make targets`` passes every item, the clock figures of the table above
included. The cell count leaves out fill, tap and decap cells. It is 8% over
the specification's figure because of the stations, the spine and channel
repeaters and the hold buffers of the routed top.

The flat gate-level runs on the routed netlists of the same runs pass:
``scan-shift-slice`` and ``scan-shift-top`` (28 chains, 52,352 flops),
``sim-gate-latency`` (read latency 14 cycles from every slice, spread 0,
acknowledgment 5 cycles) and ``sim-4state-gate``.
