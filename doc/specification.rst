Specification
=============

weta-PDCP is the uplink PDCP duplication and discard-timer manager of the
handset modem. It stores each SDU from the PDCP transmitter once, serves it to
two RLC legs (A and B), and releases it when the legs that serve it have
reported delivery or drop, or when its bearer's discard timer expires. It is
built in ASAP7 for a core clock of 1.05 GHz at the slow corner
(SS, 0.63 V, 100 C).

You find the ports and registers in the "Interface" chapter, and the
hub-to-slice signals, slot tables and latency steps in the "Microarchitecture"
chapter. The figures in this chapter are planned. The measured ones are
recorded in ``runs/`` as the runs are made, and `Planned and measured figures`_
says which run gives each of them.

Levels and sizes
----------------

The block has two levels. The top level ``pdcp_top`` holds the hub (port flops,
allocator, read schedulers, acknowledgment decode, registers, clock and reset
entry) and the repeaters of the long buses. It instantiates ``NUM_SLICES``
copies of the hardened slice ``pdcp_slice``, which stores up to 256 SDUs in 256
chunks of 64 bytes and keeps their state.

=========  ===============  =========  =======================  ====================
level      module           instances  planned cells (placed)   macros
=========  ===============  =========  =======================  ====================
top        ``pdcp_top``     1          32,000 of its own        8 slices
slice      ``pdcp_slice``   8          34,000 each              7 SRAMs each
block      (both)                      304,000                  56 SRAMs
=========  ===============  =========  =======================  ====================

The 34,000 cells of a slice include about 2,500 hold buffers at the SRAM inputs
("Design review", case 12). The top's 32,000 include about 5,900 bus repeaters
and OR gates (see the "Bus plan" chapter), which leaves about 26,100 cells for
the hub.

Number of slices
~~~~~~~~~~~~~~~~

``NUM_SLICES`` sets both the capacity and the size of the block. The
specification accepts 5 to 8. Eight slices give 8 x 34,000 + 32,000 = 304,000
cells, which is the planned total, and a capacity of 2,048 SDUs and 2,048
chunks (128 KiB of payload). The count is checked again once the first placed
cell counts of both levels exist. If a slice places well above 34,000 cells,
the count is set to the value within 5 to 8 whose total comes nearest 304,000,
and the outline is derived again. The hand-off views are built with 8.

Memories
~~~~~~~~

Each SRAM sits behind a wrapper module of its own. The fakeram views are
typical-only, and the timing and power figures that rest on them are estimates.

==========================  ===================  =====  ===============  ==================
memory                      macro                count  size (um)        area per slice (um2)
==========================  ===================  =====  ===============  ==================
payload bank 0 to 3         ``fakeram_256x128``  4      16.72 x 84.0     5,617.9
descriptor table            ``fakeram_256x64``   1      16.72 x 42.0     702.2
chunk-link list             ``fakeram7_256x32``  1      8.36 x 42.0      351.1
timer wheel                 ``fakeram7_64x256``  1      33.25 x 46.8     1,556.1
total                                            7                       8,227.4
==========================  ===================  =====  ===============  ==================

Clocks, modes and resets
------------------------

==============  ============  ===============  ===============================================
clock           port          period (func)    source
==============  ============  ===============  ===============================================
``clk_core``    ``clk_core``  0.9524 ns        outside the block
``clk_axil``    ``clk_axil``  1.9048 ns        ``clk_core`` divided by 2 outside the block
==============  ============  ===============  ===============================================

Every rising edge of ``clk_axil`` coincides with a rising edge of ``clk_core``.
Because the divider is outside the block and no path joins the two clock ports
inside it, the constraints define ``clk_axil`` as a clock of its own on its
port, with twice the period and aligned with ``clk_core``, and time the two
together. The block has no asynchronous crossing. Only the AXI4-Lite slave and
its port flops run on ``clk_axil``.

The block has two modes:

* ``func``, at the periods above, with ``scan_mode`` and ``scan_en`` low.
* ``shift``, with both clock ports at 100 MHz (10 ns) and ``scan_mode`` and
  ``scan_en`` high.

Uncertainty is 30 ps for setup and 8 ps for hold in both modes. Setup is
checked at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C). Cells and
nets are derated by 5% early and late. The SRAMs, which have only a typical
view, are derated by 10%.

Resets
~~~~~~

Both resets (``rst_core_n`` and ``rst_axil_n``) enter at the southeast corner
and pass through a two-stage synchronizer wrapper there. The synchronizer flops
are the only ones outside the scan chains. Functional flops use a synchronous
reset, because no ASAP7 scan flop has an asynchronous one.

The core reset is carried from the synchronizer to its destinations by a
pipelined reset of four stages on each path. Two stages are in the top, and the
last two sit inside each slice and inside the hub. The hub and all slices
therefore leave reset in the same cycle, whatever their distance from the
corner. Each stage is an ordinary one-cycle path between flops, so the 800-um
run from the corner to the far slices needs no exception.

The minimum lengths are given in the "Interface" chapter, section "Minimum
reset length" (32 ``clk_core`` cycles and 16 ``clk_axil`` cycles). They suffice
for these reasons:

* The pipeline delays the assertion and the release of a reset alike. Each flop
  therefore sees a reset of the length applied, give or take the one cycle that
  a metastable synchronizer stage can add or remove. One cycle of reset at its
  input clears any flop or handshake of the block. The SRAM contents are not
  cleared and need not be, because a core reset frees every entry.
* A core reset must also be seen by the ``clk_axil`` side on two of its edges
  (4 core cycles), so that the AXI4-Lite port refuses transfers and a pending
  access is answered with SLVERR. It needs 5 cycles with the metastable one.
* An AXI4-Lite reset needs 3 ``clk_axil`` cycles, 2 for the port's ready and
  valid outputs to drop and 1 for metastability.
* A reset takes at most 8 cycles from the pin to the last flop (synchronizer,
  pipeline and port flops). Because 32 is more than 8, the whole block is in
  reset together before any part of it is released.

Frame and slots
---------------

Each slice works in a 4-cycle frame, staggered by slice number, in which each
payload bank gives one slot to ingress, one to each leg and one to nothing, and
the descriptor table, chunk-link list and timer wheel each give one slot to
each of their users. This is what lets ingress and both legs move a beat in
each cycle without a conflict. The phase rule, the slot tables and the SRAM
words are in the "Microarchitecture" chapter, section "Slice frame and slots".

Latency
-------

Each hub-to-slice and slice-to-hub signal has two stations, the launch flop at
one end and the capture flop at the other. Each slice is therefore one cycle
from the hub each way wherever it is placed, and the read latency is the same
for all slices:

=====================================================  ======  =========
path                                                   worst   limit
=====================================================  ======  =========
read request to first data beat (idle leg, credits)    12      14
read request to header beat (head burst)               11      14
acknowledgment to slice entry state                    4       6
=====================================================  ======  =========

The steps of each path are listed in the "Microarchitecture" chapter, section
"Read latency", and the conditions under which the limit holds in the
"Interface" chapter, section "Read latency". The two spare cycles of the read
path are kept for one intermediate station on a long bus. Such a station would
cost all slices a cycle, because the latency must be equal for all of them, so
none is planned (see the "Bus plan" chapter).

Throughput
----------

In each cycle the block takes one ingress beat, sends one beat on each leg and
takes one acknowledgment on each leg. The testbench measures this in its
sustained workload run (SDU lengths uniform from 40 to 1,500 bytes, bearers
mixed, both legs reading each SDU in bursts and acknowledging it) and prints
these figures:

======================================  ==============================================================  ==========
figure                                  meaning                                                         target
======================================  ==============================================================  ==========
``ingress_beats_per_cycle``             ingress beats taken per cycle while PDCP always offers          1.0
``lega_beats_per_burst_cycle``          leg A beats per cycle from each burst's first beat to its last  1.0
``legb_beats_per_burst_cycle``          the same on leg B                                               1.0
``acks_per_offered_cycle``              acknowledgments taken per cycle in which one is offered         1.0
``read_latency_cycles``                 longest first-beat latency of an idle-leg request               at most 14
``read_latency_slice_spread_cycles``    largest difference between slices for one phase and start beat  0
======================================  ==============================================================  ==========

Floorplan
---------

The outline is about 776 x 260 um (3.0:1), with the long axis east-west. The
slices stand in two rows of four along a central spine. The bottom row is
flipped about the x axis (orientation MX), so that the pins of both rows face
the spine and the pins of the two slices in one column sit directly opposite
each other across it. The top row holds slices 0 to 3 from west to east and the
bottom row slices 4 to 7. The hub fills a strip at the west end, over the full
height.

Rooms from north to south:

=================  ===========  ==================================================
room               height (um)  contents
=================  ===========  ==================================================
north channel      11.88        leg B buses, scan outputs
top row            112          slices 0 to 3, orientation R0
spine              11.88        ingress spine, tap buffers and OR gates
bottom row         112          slices 4 to 7, orientation MX
south channel      11.88        leg A buses, clocks, resets, scan inputs
total              259.6
=================  ===========  ==================================================

Slice size
~~~~~~~~~~

The slice's standard cells are sized with a planned average cell area of 0.128
um2. About one cell in six is a flip-flop of 0.29 um2 (``DFFHQNx1`` is 1.08 x
0.27 um), and the rest average 0.093 um2. The placed slice then holds:

* 34,000 x 0.128 = 4,352 um2 of cells,
* 8,227 um2 of SRAM (see `Memories`_),
* 12,579 um2 in all.

At the starting utilization of 63%, counting macros as the placer does, the
slice needs 12,579 / 0.63 = 19,967 um2. Its height is 112 um, set by the 84-um
payload banks placed along the far edge plus a 28-um logic band along the spine
edge, in which a flop sits within 30 um of each pin. The width is then 19,967 /
112 = 178 um, and 178 x 112 = 19,936 um2 gives 63.1%. The macros stand in five
columns along the far edge (two pairs of banks, the descriptor table stacked on
the chunk-link list, and the timer wheel) and take 116.9 um of that width. The
remaining 60 um form three channels of about 20 um, into which the pins of
facing macros point. The measured utilization is recorded in ``runs/``.

Outline
~~~~~~~

* Height: three corridors and two 112-um rows. Each corridor is 12 um snapped
  down to whole cell rows (44 rows of 0.27 um, 11.88 um), so the height is 3 x
  11.88 + 2 x 112 = 259.6 um.
* Width: the 40-um hub strip and four columns, each a 6-um gap and a 178-um
  slice, 40 + 4 x (6 + 178) = 776 um.

The gaps, half a corridor wide, keep each slice apart from its western
neighbor, and the one west of column 2 carries the clock trunk from the south
channel to the spine. The corridors and gaps stay within the specification's 12
um for top channels.

The hub strip holds about 26,100 cells, or 3,340 um2 at the same average cell
area. Its 40 x 260 = 10,400 um2 puts the hub at about 32% utilization, lower
than the slices because all the block's buses and all 746 west and north port
signals converge on it, and its vertical layers (M5 and M7) carry each bus
between its corridor and its port flops.

Each 12-um corridor has 12 / 0.048 = 250 tracks on M4 and 12 / 0.064 = 187 on
M6, 437 in all. The global router keeps a quarter of each layer in reserve,
which leaves 328 usable tracks (324 in the 11.88-um corridor). The "Bus plan"
chapter gives each corridor's load against that figure.

Pins
~~~~

All slice pins are on the slice's spine edge, on M5. Top-level pins are placed
on these edges:

===================================  ===============================================  =====  ====
edge and span                        groups                                           layer  pins
===================================  ===============================================  =====  ====
west, from 55% of the height up      ``pdcp_*``                                       M4     210
west, from 10% to 55%                ``lega_*``                                       M4     212
west, below 10%                      ``axil_*``                                       M4     112
north, west third                    ``legb_*``                                       M5     212
south, 120 to 12 um from east end    ``scan_*``                                       M5     72
south, last 10 um                    ``clk_core``, ``clk_axil``, ``rst_core_n``,      M5     4
                                     ``rst_axil_n``
===================================  ===============================================  =====  ====

``pdcp_*`` sits just above the spine that it feeds, and ``lega_*`` between the
spine and the south channel that carries its buses. The clocks enter far from
the hub's port flops, which is why the clock tree is planned by hand (see
`Clock tree`_).

Slice budget
------------

One budget holds for all eight places. It is counted from the mean clock
arrival at the slice's registers:

=========================  ==========  ==============================================
item                       value       meaning
=========================  ==========  ==============================================
slice inputs               0.65 ns     each input is stable at its pin by then
slice outputs              0.25 ns     each output is stable at its pin by then
minimum input delay        0.0 ns      no input changes before the slice's clock
hub-to-slice skew          60 ps       mean arrival at the hub against each slice's
=========================  ==========  ==============================================

The figures follow from the path of the east slices (3 and 7), which is the
longest. On M4 with SLVT repeaters, the hub's launch flop, 736 um of spine and
the tap at the slice take about 464 ps at SS ("Bus plan" chapter, section
"Slice budget in every place"). The skew of 60 ps and 30 ps of clock OCV (5% of
the planned insertion delay) bring the arrival to 554 ps, which leaves 96 ps
against 0.65 ns. The "Design review" chapter (case 10) shows the same path
failing with the full 120 ps of skew, which is why the hub-to-slice skew is
held to half of the total. The slice keeps 0.9524 - 0.65 - 0.03 = 0.272 ns for
the path from its pin to its input flop. The outputs leave the top 0.9524 -
0.25 - 0.03 - 0.01 - 0.06 - 0.03 = 0.572 ns for the westbound path to the hub's
port flop (clock period, output budget, uncertainty, setup, skew and OCV),
against about 494 ps at the east place.

Flat timing across both levels, with extracted parasitics, is what shows that
the budget holds in all eight places. The figures above are planning estimates.

Clock tree
----------

The core clock's trunk is designed by hand and not left to the tree builder. It
runs from the southeast corner west along the south channel to the gap west of
column 2 (365 um), north up the gap to the spine (124 um), and then along the
spine as a balanced tree with equal branches of 276 um to the clock pins at the
middle of each slice's spine edge. The hub takes its clock from the west branch
point and runs its own tree, which is balanced against the slices' internal
latency. ``clk_axil`` follows the south channel to the hub's AXI4-Lite slave
(about 870 um) and is balanced to the hub's ``clk_core`` arrival.

Trunk buffers sit at about 150 um, as for the repeaters of M6 (see the "Bus
plan" chapter), and the trunk uses M6 and M7 with double spacing.

====================================  ==================  ===========
item                                  planned             limit
====================================  ==================  ===========
trunk, corner to slice pin (771 um)   at most 380 ps
slice internal tree                   at most 220 ps
``clk_core`` insertion                at most 600 ps      650 ps
``clk_axil`` insertion                about 600 ps        760 ps
hub-to-slice mean offset              at most 60 ps
skew inside a slice, inside the hub   at most 40 ps each
skew across both levels               at most 100 ps      120 ps
====================================  ==================  ===========

The skew across both levels is the hub-to-slice offset plus half of each
level's own skew, 60 + 20 + 20 = 100 ps. The hub's port flops are kept within
30 ps of their mean arrival, because the port budgets count from that mean. The
measured insertion delay and skew are recorded in ``runs/``.

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``).

* Slices route on M1 to M6. Their grid has rails on M1 and M2 and straps on M5
  and M6, and the M6 straps are the slice's power pins.
* The top routes signals on M1 to M7 and its grid on M8 and M9. Via stacks from
  M8 land on each slice's M6 straps, and the top's own rows (hub strip and
  corridors) have M1 and M2 rails tied up to M8. M9 is fed at the bump points
  above it.

The static IR drop limit is 2.5% of the supply per rail, shared between the
levels because their drops add at each cell of a slice. A slice may drop 1.0%
from its M6 pins, and the top 1.5% from its M9 feed points to the slice pins.
At the typical corner's 0.70 V this is 7.0 mV, 10.5 mV and 17.5 mV.

The SRAM powers that size the grid are estimates:

=====================  ============  =====  ===============
macro                  power (mW)    count  per slice (mW)
=====================  ============  =====  ===============
``fakeram_256x128``    6.0           4      24.0
``fakeram7_64x256``    5.0           1      5.0
``fakeram_256x64``     3.5           1      3.5
``fakeram7_256x32``    2.0           1      2.0
total                                7      34.5
=====================  ============  =====  ===============

The SRAMs of one slice draw about 49 mA at 0.70 V, and those of the block
276 mW (394 mA). The logic's power comes from the testbench workload's activity and
is recorded in ``runs/``. The top's IR check counts each slice with the power
of its own workload run.

Scan
----

Every flop except those of the reset synchronizers is on a scan chain, and each
chain holds the flops of one clock domain, at most 2,000 of them. Each clock
gate (the ``ICGx1`` wrapper) takes ``scan_en`` on its test enable, so the gated
flops shift. Chains are stitched after synthesis.

===========  ======  ============  =====================  ================
level        chains  clock         planned flops          per chain
===========  ======  ============  =====================  ================
each slice   4       ``clk_core``  about 6,300            about 1,600
top          2       ``clk_core``  about 4,300            over 2,000
top          1       ``clk_axil``  about 200              about 200
===========  ======  ============  =====================  ================

A slice's flops are mostly its entry state (256 entries of about 17 bits), its
chunk pool and its 636 input and output flops. The top's are mostly the entry
mirrors (2,048 bits), the port flops and the bus launch flops. Two chains hold
at most 4,000 flops, so the top needs a third ``clk_core`` chain unless
synthesis gives fewer flops than planned. That chain would make ``SCAN_CHAINS``
equal to ``4 * NUM_SLICES + 4``. The measured chain lengths are recorded in
``runs/``.

Threshold voltages
------------------

SLVT cells, the fastest and leakiest of the kit, are used where timing needs
them, mainly for the repeaters and the launch and capture flops of the long
buses. They make up at most 35% of the cells at each level and in the block as
a whole. The bus repeaters alone are about 2% of the block's cells. The
measured share is recorded in ``runs/``.

Verification
------------

* A reference model of the block's behaviour at its ports comes first, and the
  RTL is checked against it.
* Two Murphi models are run by ``make model`` outside CI. The message model
  covers allocation, reads, reports, notices, expiry and the reuse of a handle.
  The pipeline model covers the slice's state pipeline cycle by cycle, with the
  wheel's read-modify-write and the merge of a report with an expiry. Each
  counterexample becomes a run of the testbench.
* The self-checking testbench drives ``pdcp_top`` and checks it against the
  "Interface" chapter. Its runs cover latency from each slice, phase and start
  beat, timers, collisions, expiry storms, duplication off, a full block, each
  reset alone and together, and the sustained workload that gives the figures
  in `Throughput`_ and the activity for power.
* Each level is signed off on its own, with its testbench on RTL and on
  netlists, equivalence, timing in each corner and mode, the layout checks and
  static IR drop.
* A flat timing run of the project's own reads both levels' final netlists and
  parasitics and times the hub-to-slice and slice-to-hub paths of all eight
  places at SS and FF. This is the check of the slice budget.
* A flat gate-level simulation of the latency run shows the same latency from
  all eight slices.
* A scan shift simulation passes a pattern through each chain, and a short
  four-state simulation shows that no control output is unknown after reset.

Planned and measured figures
----------------------------

The table lists the main figures with the run that measures each of them. You
find the measured values in ``runs/`` and the block's sign-off status in the
README.

====================================  ================  ==========================
figure                                planned           measured
====================================  ================  ==========================
placed cells, slice                   34,000            from the slice's place run
placed cells, top (own)               32,000            from the top's place run
slice utilization                     63%               from the slice's place run
worst read latency                    12 cycles         from the latency run
``clk_core`` insertion delay          at most 600 ps    from the top's clock run
skew across both levels               at most 100 ps    from flat timing
hub-to-slice path, east place         464 ps            from flat timing
static IR drop, slice and top         1.0%, 1.5%        from each level's sign-off
SLVT share                            below 35%         from each level's route run
====================================  ================  ==========================
