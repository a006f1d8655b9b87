Flat timing and targets
=======================

The flat design was timed with ``make flat-timing`` on the sign-off runs'
netlists and extracted parasitics: the top of top run 19 and the routed
slice, whose parasitics were read once for each of the six places. Each mode
and corner ran in a session of its own with the sign-off's 5% derates and 10%
on the SRAMs, whose views are typical only, so every figure on a path at an
SRAM is an estimate. ``make targets`` then read the layouts, the latency run
on the flat netlist and the flat timing's summary.

Slice budget at each place
--------------------------

The margin is the worst slack of the paths into, inside and out of each slice
place, at the slow corner for setup and the fast corner for hold (mode func;
shift is the same for hold and far from any setup limit):

=====  ============  ============  ============  ============  ============  ============
place  into, setup   inside        out of        into, hold    inside        out of
=====  ============  ============  ============  ============  ============  ============
0      -187.2        +26.9         -5.9          +96.3         +9.8          -14.4
1      -176.6        +26.9         +79.2         +68.8         +9.8          +59.3
2      -223.8        +26.9         -72.0         +54.3         +9.8          +140.4
3      -194.7        +26.9         +30.8         +85.7         +9.8          -15.4
4      -176.9        +26.9         +71.5         +44.3         +9.8          +48.7
5      -223.9        +26.9         -113.7        +63.3         +9.8          +141.3
=====  ============  ============  ============  ============  ============  ============

The slice's own paths meet timing at every place. The paths into the slices
miss setup by 177 to 224 ps: they are the leg command, report and poll
buses, which now run through the side channels with a tap and a climb buffer
a column, and the chains of small buffers described in record top-routing.
The westbound paths out of the east column and of slice 0 miss by up to 114
ps. Hold misses by about 15 ps out of slices 0 and 3, the two nearest the
hub, whose port flops are clocked later than the slices. The worst hold path
of the design is at the leg acknowledgment inputs (-62.0 ps, ``lega_ack[7]``
to ``u_leg_a.ack_port[7]``).

Clocks
------

=========  ========  ======  =====  =====  =====  ======  ============
corner     clock     pins    min    mean   max    skew    hub-to-slice
=========  ========  ======  =====  =====  =====  ======  ============
slow       clk_core  50,992  622.5  652.2  749.7  127.2   17.3
slow       clk_axil  136     628.4  659.8  747.6  119.2
fast       clk_core  50,992  438.5  465.4  555.8  117.3   23.9
fast       clk_axil  136     383.9  481.0  547.9  164.0
=========  ========  ======  =====  =====  =====  ======  ============

Insertion is taken midway between early and late arrival, in ps. The core
clock misses both its insertion limit (650 ps) and the skew limit (120 ps) at
the slow corner, by the hub's leaves, which the routed wires make later than
the placement estimate by which the trunk was balanced. ``clk_axil`` misses
the skew limit at the fast corner.

Targets
-------

==========================================  ===========  ==========
target                                      limit        measured
==========================================  ===========  ==========
slice utilization at start                  63%          62.9%
widest top channel                          12 um        11.88 um
SLVT share, both levels flat                35%          10.0%
placed cells, both levels flat              about 304k   321,626
SRAMs placed                                42           42
read latency, every slice                   14 cycles    12
acknowledgment to slice state               6 cycles     4
==========================================  ===========  ==========

The cell count leaves out 172,820 fill, 23,797 tap and 281,537 decap cells.
It is 6% over the specification's figure because the repairs of the routed
top added buffers on the long buses.
