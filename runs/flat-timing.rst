Flat timing and targets
=======================

The flat design was timed with ``make flat-timing`` on the sign-off runs'
netlists and extracted parasitics: the top of top run 45 and the routed
slice of slice flow run 8, whose parasitics were read once for each of the
six places. Each mode and corner ran in a session of its own with the
sign-off's 5% derates and 10% on the SRAMs, whose views are typical only, so
every figure on a path at an SRAM is an estimate. ``make targets`` then read
the layouts, the latency run on the flat netlist and the flat timing's
summary. Both pass.

Slice budget at each place
--------------------------

The margin is the worst slack of the paths into, inside and out of each slice
place, at the slow corner for setup and the fast corner for hold (mode func;
shift is the same for hold and far from any setup limit):

=====  ============  ============  ============  ============  ============  ============
place  into, setup   inside        out of        into, hold    inside        out of
=====  ============  ============  ============  ============  ============  ============
0      +65.5         +57.6         +219.7        +106.1        +10.2         +39.1
1      +175.8        +57.6         +265.7        +45.9         +10.2         +15.5
2      +75.0         +57.6         +316.0        +82.6         +10.2         +36.1
3      +58.6         +57.6         +138.0        +94.9         +10.2         +36.9
4      +159.4        +57.6         +268.2        +50.1         +10.2         +14.9
5      +76.3         +57.6         +396.1        +73.3         +10.2         +39.8
=====  ============  ============  ============  ============  ============  ============

The slice budget holds at every place. The worst setup path of the flat
design is from ``pdcp_free_ready`` to ``u_free.pdcp_free_handle[0]`` (+15.0
ps), and the worst hold path from ``pdcp_data[40]`` to
``u_ingress.data_port[40]`` (+8.6 ps).

Clocks
------

=========  ========  ======  =====  =====  =====  ======  ============
corner     clock     pins    min    mean   max    skew    hub-to-slice
=========  ========  ======  =====  =====  =====  ======  ============
slow       clk_core  52,264  507.3  548.5  614.0  106.7   18.4
slow       clk_axil  136     571.1  588.5  606.6  35.5
fast       clk_core  52,264  342.3  381.7  435.1  92.7    17.7
fast       clk_axil  136     357.6  403.7  410.9  53.3
=========  ========  ======  =====  =====  =====  ======  ============

Insertion is taken midway between early and late arrival, in ps; the shift
mode gives the same figures. Every clock limit is met: on top run 39 the
core clock's latest sinks (687 ps, the reset pipes by the spine, reached
through a buffer in the south channel) and its skew (161 ps), and
``clk_axil``'s skew (151 ps, its entry registers 130 ps early), had missed
them (record top-routing, runs 40 to 45).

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
