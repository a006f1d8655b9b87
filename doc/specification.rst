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
chapter.

Figures in this chapter are of three kinds, and each is marked as such:

* planned figures, derived here before the layout existed,
* measured figures, with the run record in ``runs/`` that gives them (for
  example, the record flat-timing),
* estimates, which are measured but rest on a model that is not the final
  one. Every timing figure of a path into or out of an SRAM is an estimate,
  because the SRAM views are typical-only. Figures taken before routing (the
  records slice-placement and top-placement) rest on placement parasitics.

The layouts of release 1.1 are slice run 12 (record slice-closure) and top
run 60 (record top-routing). Unless a figure names another run, a measured
layout figure comes from these two runs. Figures named as from the release
run come from ``make signoff`` in a clean clone, which rebuilds the same two
layouts from an empty build folder.

Levels and sizes
----------------

The block has two levels. The top level ``pdcp_top`` holds the hub (port flops,
allocator, read schedulers, acknowledgment decode, registers, clock and reset
entry) and the repeaters of the long buses. It instantiates ``NUM_SLICES``
copies of the hardened slice ``pdcp_slice``, which stores up to 256 SDUs in 256
chunks of 64 bytes and keeps their state. ``NUM_SLICES`` is 6.

Cell counts are given as placed and without tap cells, because tap cells are a
fixed fill of the rows and carry no logic.

=========  ===============  =========  ============  =====================  ===============
level      module           instances  planned       measured, placed       macros
=========  ===============  =========  ============  =====================  ===============
slice      ``pdcp_slice``   6          34,000 each   45,993 each            7 SRAMs each
top        ``pdcp_top``     1          32,000        26,153 of its own      6 slices
block      (both)                      304,000       302,111                42 SRAMs
=========  ===============  =========  ============  =====================  ===============

The slice figure comes from the final slice run and the top figure from top
run 8 (records slice-placement and top-placement). A slice synthesizes to
40,798 cells (7,743 registers) and places at 45,993, of which 2,261 are
buffers. The top of run 8 synthesized to 16,872 cells of its own (4,628
registers) and placed at 26,153, of which 9,020 were buffers. After clock
tree synthesis and hold repair the block held about 313,000 cells without
taps.

After routing, the flat design holds 327,608 cells without fill, tap and decap
cells, that is 49,035 in each slice and 33,398 at the top (release run of
slice run 12 and top run 60). That is 8% over the specification's 304,000,
because the routed top adds the bus stations, the spine and channel repeaters
and its hold buffers. Counting tap cells, the routed block holds 6 x 52,361 +
37,263 = 351,429 cells.

Number of slices
~~~~~~~~~~~~~~~~

``NUM_SLICES`` sets both the capacity and the size of the block. The
specification accepts 5 to 8 and sizes the block at about 304,000 cells as
placed. The plan took 8, from an estimate of 34,000 cells per slice, and
left the count to be set again from the first placed cell counts of both
levels.

The slice places at 45,993 cells, 35% above the estimate. A scratch top with
eight slices, placed with stock settings, held 41,049 cells of its own. The
totals are then:

======  ============================================  ===========  ================
slices  slices and top (placed, without taps)         total        against 304,000
======  ============================================  ===========  ================
5       5 x 45,993 + 26,153                           256,118      -16%
6       6 x 45,993 + 26,153                           302,111      -1%
7       7 x 45,993 + 26,153                           348,104      +15%
8       8 x 45,993 + 41,049                           408,993      +35%
======  ============================================  ===========  ================

The top figures for five and seven slices are estimates taken from the
six-slice top. The eight-slice top was placed with stock settings and is an
upper figure, but eight slices alone place at 367,944 cells, 21% above the
specification's size. Six slices come nearest it and are used.
The block then holds 1,536 SDUs and 1,536 chunks (96 KiB of payload). The
record num-slices gives the runs behind the decision.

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
The constraints declare ``clk_axil`` as a clock of its own on its port, with
twice the period and its first rising edge at time zero, and time it together
with ``clk_core``. A generated clock cannot be used, because the divider is
outside the block and no path inside the block leads from the ``clk_core``
port to the ``clk_axil`` port. The block has no asynchronous crossing. Only the
AXI4-Lite slave and its port flops run on ``clk_axil``.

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

Both resets (``rst_core_n`` and ``rst_axil_n``) enter at the southeast corner.
Three synchronizer wrappers sit there: one for the core reset on
``clk_core``, one for the core reset on ``clk_axil`` and one for the AXI4-Lite
reset. Their flops are the only ones outside the scan chains. Functional flops
use a synchronous reset, because no ASAP7 scan flop has an asynchronous one.
In test modes (``scan_mode`` high) each wrapper passes its pin straight to its
output, so that the reset stays controllable.

The core reset is carried from the synchronizer to its destinations by a
pipelined reset of four stages on each path. The hub's four stages are all in
the top. Each slice's path has two stages in the top and the last two inside
the slice. The hub and all slices therefore leave reset in the same cycle,
whatever their distance from the corner. Each stage is an ordinary one-cycle
path between flops, so the run of about 640 um from the corner to the hub and
the west slices needs no exception. The placement regions that hold these
stages are listed under `Placement regions`_.

The reset pins have two bounds in the constraints, both without clock latency:

================================================  ================  ==========================================
path                                              bound             reason
================================================  ================  ==========================================
reset pin to the synchronizers' clear pins        400 ps            asynchronous assertion, no clock to time it
reset pin to flop data pins                       0.8 x 0.9524 ns   test bypass, as far as the AXI4-Lite slave
================================================  ================  ==========================================

The second bound covers the test modes, in which ``rst_axil_n`` reaches the
AXI4-Lite slave at the west edge through the bypass. The reset changes only
between tests there, so it gets the share of the period that the scan ports
leave. Hold is not checked from the reset pins, because the synchronizers take
any arrival.

The two bounds share their start point. The timer keeps only the later of two
such bounds for the same end points, so the constraints name the data pins
without the clear pins and each bound covers its own end points. On the
placed top of run 8, before this split, the bypass path from ``rst_axil_n`` to
the AXI4-Lite slave was reported as unconstrained at 1,237 ps (record
top-placement). The sign-off's timing of top run 60 holds both bounds and
passes.

The minimum lengths are given in the "Interface" chapter, section "Minimum
reset length" (32 ``clk_core`` cycles and 16 ``clk_axil`` cycles). They suffice
for these reasons:

* The pipeline delays the assertion and the release of a reset alike. Each flop
  therefore sees a reset of the length applied, give or take the one cycle that
  a metastable synchronizer stage can add or remove. One cycle of reset at its
  input clears any flop or handshake of the block. The SRAM contents are not
  cleared and need not be, because a core reset frees every entry.
* A core reset must also be seen by the ``clk_axil`` side on three of its
  edges (6 core cycles), so that the AXI4-Lite port refuses transfers and a
  pending access is answered with SLVERR. The first edge takes the
  synchronizer's copy into the one flop that the slave's logic reads, so that
  every flop of the slave sees the reset from the same edge. It needs 7 cycles
  with the metastable one.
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

Each spine signal is launched by a flop at one end and captured by a flop at
the other. Each leg signal also passes one station in its column's part of the
leg's side channel, so each slice is two cycles from the hub each way on its
legs' buses wherever it is placed, and the read latency is the same for all
slices:

=====================================================  =======  =========  ======
path                                                   planned  measured   limit
=====================================================  =======  =========  ======
read request to first data beat (idle leg, credits)    14       14         14
read request to header beat (head burst)               13       13         14
acknowledgment to slice entry state                    5        5          6
difference between slices (same phase, start beat)     0        0          0
=====================================================  =======  =========  ======

The measured figures come from the testbench's latency run, which times every
slice, phase, head and start beat, on the RTL and on the routed netlists of
slice run 12 and top run 60 in the release run. A monitor beside the
testbench measures the acknowledgment's latency at the slice's entry state.
The steps of each path are listed in the "Microarchitecture" chapter, section
"Read latency", and the conditions under which the limit holds in the
"Interface" chapter, section "Read latency". The two stations take the two spare cycles of the read path.
Each costs all slices a cycle, because the latency must be equal for all of
them, and they were added when the routed leg buses missed the slice budget
(see the "Bus plan" chapter, section "Stations").

Throughput
----------

In each cycle the block takes one ingress beat, sends one beat on each leg and
takes one acknowledgment on each leg. The testbench measures this in its
sustained workload run (SDU lengths uniform from 40 to 1,500 bytes, bearers
mixed, both legs reading each SDU in bursts and acknowledging it) and prints
these figures:

======================================  ==============================================================  ==========  ========
figure                                  meaning                                                         target      measured
======================================  ==============================================================  ==========  ========
``ingress_beats_per_cycle``             ingress beats taken per cycle while PDCP always offers          1.0         1.0000
``lega_beats_per_burst_cycle``          leg A beats per cycle from each burst's first beat to its last  1.0         1.0000
``legb_beats_per_burst_cycle``          the same on leg B                                               1.0         1.0000
``acks_per_offered_cycle``              acknowledgments taken per cycle in which one is offered         1.0         1.0000
``read_latency_cycles``                 longest first-beat latency of an idle-leg request               at most 14  14
``read_latency_slice_spread_cycles``    largest difference between slices for one phase and start beat  0           0
======================================  ==============================================================  ==========  ========

The workload offers 120 SDUs, so that no slice fills while ingress is
measured. A leg waits about 12 cycles between its bursts, so the legs read
below one beat a cycle over a long run, and a longer workload fills the slices
and measures their rate instead of the ingress path. The record
workload-sizing gives the sizing and what it leaves unmeasured.

Floorplan
---------

The outline is 676.944 x 259.2 um (2.6:1), with the long axis east-west. The
slices stand in two rows of three along a central spine. The bottom row is
flipped about the x axis (orientation MX), so that the pins of both rows face
the spine and the pins of the two slices in one column sit directly opposite
each other across it. The top row holds slices 0 to 2 from west to east and the
bottom row slices 3 to 5. The hub fills a strip at the west end, over the full
height. The floorplan generator derives every size below from the synthesized
netlists and the macros' LEF, and checks that the rooms tile the die and that
each slice abuts the spine along its width.

.. image:: images/top_place_west.png
   :width: 60%

The picture shows the west end of the placed top (run 8): the hub strip,
column 0 and the two reset-stage regions in the spine.

Rooms from north to south:

=================  ===========  ==================================================
room               height (um)  contents
=================  ===========  ==================================================
north channel      11.88        leg B buses, scan outputs
top row            111.78       slices 0 to 2, orientation R0
spine              11.88        ingress spine, tap buffers, westbound merge gates
bottom row         111.78       slices 3 to 5, orientation MX
south channel      11.88        leg A buses, clocks, resets, scan inputs
total              259.2
=================  ===========  ==================================================

Slice size
~~~~~~~~~~

The slice is sized from its synthesized netlist at a utilization of 63%,
counting macros as the placer does:

* 42,563 standard cells of 5,525 um2, an average of 0.130 um2,
* 566 um2 more when the 7,764 flops become scan flops,
* 8,227 um2 of SRAM (see `Memories`_),
* 14,318 um2 in all, so the core needs 14,318 / 0.63 = 22,727 um2.

The core height is 111.24 um: the planned 112 um less one row of 0.27 um at
the north and south edges, snapped to whole row pairs. The outer rows' rails
are centred on the core's edge, and the row left free there keeps them inside
the die. The core reaches the die's west and east edges, since the top's rows
stop 6 um short of a slice's sides (``MACRO_ROWS_HALO_X`` of the top's
layout settings). The height is set by the
84-um payload banks placed along the north edge and a logic band of about 27
um along the south (spine) edge, in which a flop sits within 30 um of each
pin. The core width follows from the area, 204.31 um, rounded up to the
0.432-um grid of the die: 204.336 um. The SRAM row takes 116.85 um of it, and
the floorplan script rounds the rest down to three channels of 29.16 um. The
die is 204.336 x 111.78 um (22,841 um2, within the outline limit of 22,850
um2), and the core 22,730 um2, at a planned utilization of 63.0%. Slice run
18 places at 64.8%.

.. image:: images/slice_place.png
   :width: 70%

The picture shows a placed slice of an early run, whose SRAMs stand in the
same order and orientation as now; the table gives their places in slice run
18. The SRAMs stand along the north edge. Each west macro of a pair is mirrored
(MY), because the macro's pins stand on its left edge and must face the
channel:

======================  =====================  ===========  ===========
macro                   x, y (um)              orientation  faces
======================  =====================  ===========  ===========
payload bank 0          0.000, 27.504          MY           channel 1
payload bank 1          45.880, 27.504         R0           channel 1
payload bank 2          62.600, 27.504         MY           channel 2
payload bank 3          108.480, 27.504        R0           channel 2
descriptor table        125.200, 69.504        MY           channel 3
chunk-link list         133.560, 27.408        MY           channel 3
timer wheel             171.080, 64.704        R0           channel 3
======================  =====================  ===========  ===========

The descriptor table is stacked over the chunk-link list, and both face the
timer wheel across the third channel. The list stands 0.096 um below the
table. Abutted, the table's lowest pin (``rd_out[0]``, 48 nm above its edge)
is closer to the list's M4 obstruction than the kit's 72-nm spacing for wide
M4 shapes, so every wire on that pin breaks the rule, and a gap of 48 nm
moves the fault between the two obstructions.

Outline
~~~~~~~

* Height: three corridors and two slice rows. Each corridor is 12 um snapped
  down to whole cell rows (44 rows of 0.27 um, 11.88 um), so the height is 3 x
  11.88 + 2 x 111.78 = 259.2 um.
* Width: the hub strip and three columns, each a 5.94-um gap and a 204.336-um
  slice, and a last gap at the east end, 40 + 3 x (5.94 + 204.336) + 5.94 =
  676.768 um, rounded up to the 0.432-um grid (676.944 um).

The plan's 3:1 came from four columns of 178-um slices. Six slices stand in
three columns, and each slice is 204 um wide because it holds more cells than
planned. The ratio follows from those two facts and is not set on its own. An
outline of 3:1 at this height would be 778 um wide and would leave about 100
um of empty rows.

The gaps, half a corridor wide, keep each slice apart from its western
neighbor. The corridors and gaps stay within the specification's 12 um for top
channels.

The hub strip is max(40, A / (0.32 x H)) wide, where A is the hub's cell area
with scan flops and H the die height. The top's 16,872 synthesized cells take
2,569 um2, and scan flops add 337 um2, which gives 35.0 um, so the strip is 40
um wide at a density of 0.28. The low density is kept because all the block's
buses and all the west and north port signals converge on the strip. The
placed hub strip holds 17,044 cells of 2,935 um2, 28.3% of its area (top run 8,
record top-placement).

Each 11.88-um corridor has 11.88 / 0.048 = 247 tracks on M4 and 11.88 / 0.064
= 185 on M6, 432 in all. The global router keeps a quarter of each layer in
reserve, which leaves 324 usable tracks. The "Bus plan" chapter gives each
corridor's load against that figure.

Placement regions
~~~~~~~~~~~~~~~~~

The top's placement script holds groups of cells in regions, which it finds by
query after the macros are placed:

=====================  =====================================  ==============================================
region                 box                                    cells
=====================  =====================================  ==============================================
``hub``                the hub strip, 0 to 40 um, full        the hub's logic, that is, every cell of the
                       height                                 top not named below
``reset_entry``        the last 24 um of the south channel    the three reset synchronizers, their test
                       at the southeast corner                bypass gates and the first stage of every reset
                                                              pipeline
``reset_slice_<s>``    12 um of the spine, centred on slice   the last top-level reset stage of slice s
                       s's ``rst_core`` pin, in the half of
                       the spine on that slice's side
(none)                 anywhere                               the westbound merge gates, the inverters
                                                              between reset stages, the hub's middle reset
                                                              stages and the tie cells of the slice numbers
=====================  =====================================  ==============================================

Cells left free are those fed only by cells outside the hub, and tie cells
that drive slice pins alone. They would otherwise be drawn into the hub strip
and pull their paths through it. Repair buffers may enter any region. Top runs
1 to 3 show why each region is there (record top-placement).

Pins
~~~~

All slice pins are on the slice's south edge, on M5, at a pitch of 0.288 um
(six M5 tracks). The 651 pins run from west to east in this order: leg A
outputs, leg A inputs, the spine bus with ``clk_core`` at its centre, leg B
inputs and leg B outputs.

Top-level pins are placed on these edges:

===================================  ===============================================  =====  ====
edge and span                        groups                                           layer  pins
===================================  ===============================================  =====  ====
west, from 55% of the height up      ``pdcp_*``                                       M4     210
west, from 10% to 55%                ``lega_*``                                       M4     212
west, below 10%                      ``axil_*``                                       M4     112
north, over the hub strip            ``legb_*``                                       M5     212
south, 120 to 12 um from east end    ``scan_*``                                       M5     58
south, last 10 um                    ``clk_core``, ``clk_axil``, ``rst_core_n``,      M5     4
                                     ``rst_axil_n``
===================================  ===============================================  =====  ====

``pdcp_*`` sits just above the spine that it feeds, and ``lega_*`` between the
spine and the south channel. The clocks enter far from the hub's port flops,
which is why the clock trunk is planned by hand (see `Clock tree`_).

Slice budget
------------

One budget holds for all six places. It is counted from the mean clock
arrival at the slice's registers:

=========================  ==========  ==============================================
item                       value       meaning
=========================  ==========  ==============================================
slice inputs               0.65 ns     each input is stable at its pin by then
slice outputs              0.25 ns     each output is stable at its pin by then
minimum input delay        0.0 ns      no input changes before the slice's clock
hub-to-slice skew          60 ps       mean arrival at the hub against each slice's
=========================  ==========  ==============================================

The figures follow from the path of the east slices (2 and 5), which is the
longest. On M4 with SLVT repeaters, the hub's launch flop, 631 um of spine and
the tap at the slice take about 410 ps at SS ("Bus plan" chapter, section
"Slice budget in every place"). The skew of 60 ps and 30 ps of clock OCV (5% of
the planned insertion delay) bring the arrival to 500 ps, which leaves 150 ps
against 0.65 ns. The "Design review" chapter (case 10) shows the same path
failing with the full 120 ps of skew, which is why the hub-to-slice skew is
held to half of the total. The slice keeps 0.9524 - 0.65 - 0.03 = 0.272 ns for
the path from its pin to its input flop. The outputs leave the top 0.9524 -
0.25 - 0.03 - 0.01 - 0.06 - 0.03 = 0.572 ns for the westbound path to the hub's
port flop (clock period, output budget, uncertainty, setup, skew and OCV),
against about 440 ps at the east place. These are planned figures.

Margin at each place
~~~~~~~~~~~~~~~~~~~~

The flat timing checks the budget at every place. It reads the routed
netlists and extracted parasitics of slice run 12 (read once for each place)
and top run 60, with the sign-off's 5% derates, and times every path that
enters or leaves each slice place, through to the flop inside the slice or at
the hub. The margin of a place is the worst slack of those paths, setup at the
slow corner and hold at the fast corner in mode ``func`` (record flat-timing,
top run 60):

=====  ======  ===========  ===============  ================  ==============  ===============  =========
place  column  orientation  setup in (ps)    setup out (ps)    hold in (ps)    hold out (ps)    margin
=====  ======  ===========  ===============  ================  ==============  ===============  =========
0      0       R0           +31.8            +181.4            +104.8          +52.3            +31.8
1      1       R0           +213.0           +305.6            +37.4           +46.1            +37.4
2      2       R0           +96.0            +301.4            +61.5           +49.7            +49.7
3      0       MX           +48.4            +74.5             +91.6           +51.5            +48.4
4      1       MX           +75.8            +240.7            +36.2           +52.1            +36.2
5      2       MX           +98.3            +369.2            +57.7           +51.9            +51.9
=====  ======  ===========  ===============  ================  ==============  ===============  =========

The last column is the least of the four. Every place meets the budget, the
worst by 31.8 ps for setup (place 0, from the scan input ``scan_in[2]``,
which mode ``func`` times into the slice's scan pins) and 36.2 ps for hold
(place 4, from the reset pipeline's last top stage into the slice's reset
stage). The paths inside the slice have +57.6 ps of setup and +10.2 ps of
hold slack at every place. The east places (2 and 5) keep 96 to 98 ps of
setup margin, where 130 ps was planned on estimated wires. None of the
worst paths behind the table passes an SRAM, so none of these figures rests
on the typical-only SRAM views.

Before routing, the budget was checked at each level alone with placement
parasitics (records slice-placement and top-placement). Those figures are
superseded by the table above.

Clock tree
----------

The core clock's trunk is designed by hand and not left to the tree builder.
For three columns it runs from the southeast corner west along the south
channel to the gap west of column 2 (about 210 um), north up the gap to the
spine (about 120 um), and west along the spine to the middle column's clock pin
(about 105 um). From that point it branches along the spine with equal
branches of about 210 um to the clock pins of columns 0 and 2, and a matched
stub to column 1. The hub takes its clock from the west branch and runs its
own tree, which is balanced against the slices' internal latency.
``clk_axil`` follows the south channel to the hub's AXI4-Lite slave (about 640
um) and is balanced to the hub's ``clk_core`` arrival.

Trunk buffers sit at about 150 um, as for the repeaters of M6 (see the "Bus
plan" chapter), and the trunk uses M6 and M7 with double spacing.

====================================  ==================  ====================  ==============
item                                  planned             measured              limit
====================================  ==================  ====================  ==============
trunk, corner to slice pin (640 um)   at most 380 ps      346.9 to 376.1 ps
slice internal tree                   at most 220 ps      237 ps, skew 23.6 ps
``clk_core`` insertion, all sinks     at most 600 ps      511.1 to 626.0 ps     650 ps
``clk_axil`` insertion                about 600 ps        538.1 to 577.3 ps     760 ps
hub-to-slice mean offset              at most 60 ps       15.2 ps               60 ps
skew across both levels               at most 100 ps      114.9 ps              120 ps
====================================  ==================  ====================  ==============

The trunk is built by ``flow/top/clock_trunk.tcl``: a ``BUFx12f`` root at the
port, three buffers along the south channel and up the gap west of the east
column to the spine, equal branches of two buffers each to the three
columns, and a feed to the hub. The trunk's cells are held where the script
puts them. Below the trunk the tree builder makes a tree for each group of
registers from a tap of its own: the hub's registers, its port registers, each
clock gate's registers, the reset entry registers, each column's bus
stations in each side channel, and each column's few registers within 20 um
of the spine (the reset pipes), which one tree with the stations had reached
through a buffer in a side channel. The stations' taps stand in their
channel, at the middle of their registers, and a climb of trunk buffers
over the slice feeds each from the spine (from the trunk for the middle
column and from the first buffer of the branch for the others, early enough
to be delayed), so that each tree spans one channel. Each tree cell
whose registers lie in one placement region is moved to their middle and
joins that region. Delay buffers then balance every group to the slices'
mean register latency, allowing for the lateness that routing added to each
group in a routed run (CLOCK_ROUTE_LATENESS in ``flow/top/config.mk``).
The trunk figure is the late arrival at the slices' clock pins in the
routed top run 60 with the sign-off's SPEF (slow corner). The slice tree's
figures are the mean register latency and the skew of slice run 12 at the
slow corner, from its sign-off. The rest come from the flat timing of top
run 60 with slice run 12 at the slow corner, midway between early and late
arrival (record flat-timing).

Every clock limit is met. The core clock's latest sinks are the ingress
stage's registers behind their clock gate (``u_ingress.stage_data``), whose
tree came 50 ps after the others before any delay was added; its earliest
are column 1's westbound leg B station in the north channel. Release 1.0
(top run 57) had missed the insertion limit by 3.3 ps, when each column's
stations of both channels hung on one tree from the spine (record
top-routing, runs 54 to 61). The plan's own aims of 600 ps and 100 ps are
not met.

At the fast corner ``clk_core`` reaches its 52,264 sinks between 348.1 and
423.2 ps (skew 75.1 ps, hub-to-slice offset 16.8 ps) and ``clk_axil`` its
136 sinks between 349.5 and 385.0 ps (skew 35.5 ps). The shift mode gives the
same figures. Top run 39 had missed the skew limit with 161 ps, on the reset
pipes by the spine and on ``clk_axil``'s entry registers, which runs 40 to 45
mended (record top-routing).

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``).

* Slices route on M1 to M6. Their grid has rails on M1 and M2 and straps on M5
  and M6, and the M6 straps are the slice's power pins.
* The top routes signals on M1 to M7 and its grid on M8 and M9, which are
  the block's supply pins. M9 has 1.6-um straps about 23 um apart and, over
  the middle of each slice column, a VDD and VSS pair 0.48 um wide, and via
  stacks from M9 land on each slice's M6 straps. M8 has one 1.6-um pair along
  the middle of each channel and of the spine, and more in the hub strip. The
  top's own rows (hub strip and corridors) have M1 and M2 rails and M5 straps
  5.4 um apart, tied up to M8.
* Every stack that passes M6 and M7 has a cut pitch of 78 nm (the kit asks 45
  nm between V6 cuts) and at most six rows or columns of cuts, so that its M6
  and M7 pads stay under the kit's 0.64-um maximum width. M8 to M9 has a cut
  pitch of 114 nm.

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
207 mW (296 mA). The sign-off measures the power at the typical corner with the
activity of the testbench's workload run. A slice draws 71.8 mW, of which its
SRAMs take 55.2 mW (release run of slice run 12). The top draws 453.7 mW in all,
counting each slice with 71.8 mW (release run of top run 60). Both figures include the SRAMs at their estimated
power, so they are estimates.

The static drop is measured by the sign-off with ideal supplies at each
level's own pins: the slice's M6 pins and the top's M9 straps.

=====  =========  ==============  ==============  =========================
level  limit      VDD             VSS             run
=====  =========  ==============  ==============  =========================
slice  1.0%       0.52%           0.50%           release run, slice run 12
top    1.5%       0.91%           0.84%           release run, top run 60
=====  =========  ==============  ==============  =========================

The two levels' drops add at a slice's cells. On VDD they come to 0.52 +
0.91 = 1.43% of the supply and on VSS to 0.50 + 0.84 = 1.34%. Both rails stay
within the 2.5% limit.

Scan
----

Every flop except those of the reset synchronizers is on a scan chain, and each
chain holds the flops of one clock domain, at most 2,000 of them. Each clock
gate (the ``ICGx1`` wrapper) takes ``scan_en`` on its test enable, so the gated
flops shift. Chains are stitched after global placement.

``SCAN_CHAINS`` is ``4 * NUM_SLICES + 4``, 28 for six slices. Chain ``4s + k``
runs through slice ``s``, and the last four hold the top's own flops. The top
needs three ``clk_core`` chains, because it holds about 5,800 ``clk_core``
flops, mostly the entry mirrors, the port flops, the bus launch flops and the
stations.

===========  ======  ============  =========  ==========================
level        chains  clock         flops      per chain (measured)
===========  ======  ============  =========  ==========================
each slice   4       ``clk_core``  7,743      1,936, 1,936, 1,936, 1,935
top          3       ``clk_core``  5,762      1,921, 1,921, 1,920
top          1       ``clk_axil``  132        132
===========  ======  ============  =========  ==========================

The chain lengths are those that the scan shift simulation traced in the
routed netlists of slice run 12 and top run 60 in the release run. The top's
six synchronizer flops are on no chain.

Threshold voltages
------------------

SLVT cells, the fastest and leakiest of the kit, are used where timing needs
them, mainly for the repeaters and the launch and capture flops of the long
buses. They make up at most 35% of the cells at each level and in the block as
a whole.

=========  ==============  ===================  =======
level      at placement    after the tree       limit
=========  ==============  ===================  =======
slice      3.7%            3.5%                 35%
top        21.3%           22.3%                35%
block      5.2%                                 35%
=========  ==============  ===================  =======

The shares are of the cells without taps, from the final slice run and top
run 8. After routing, SLVT cells make up 8.9% of the flat design's cells, 8.8%
of the slice's and 10.0% of the top's (release run of slice run 12 and top run
60).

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
  in `Throughput`_ and the activity for power. All 12 runs of ``tb/runs.txt``
  pass on the RTL.
* Each level is checked on its own by the sign-off command, with its
  testbench on RTL and on netlists, mutants, equivalence, timing in each
  corner and mode, the layout checks and static IR drop. In the release run
  slice run 12 passed every check with ``--release`` (SIGNOFF PASS, 28
  checks, 28 of 30 mutants caught), and so did top run 60 (SIGNOFF PASS, 29
  checks). The record signoff-levels gives both runs.
* The flat timing reads both levels' routed netlists and extracted parasitics
  and times the paths into, inside and out of all six places at the slow and
  fast corners in both modes. It checks the slice budget (see `Margin at each
  place`_) and the clock limits across both levels. On top run 60 with slice
  run 12 it meets every limit (see `Clock tree`_).
* A flat gate-level simulation of the latency run on the routed netlists shows
  a read latency of 14 cycles from all six slices and 5 cycles from a report
  to the slice state (release run).
* A scan shift simulation on the routed netlists passes a pattern through each
  of the 28 chains (52,352 flops), and a short four-state simulation shows that
  no control output is unknown after reset, on the RTL and on the flat
  netlist (release run).

Planned and measured figures
----------------------------

You find the block's sign-off status in the README. The measured figures come
from slice run 12 and top run 60, and the last column names the run or record
that gives each.

====================================  ================  ===============================  ==================================
figure                                planned           measured                         source and kind
====================================  ================  ===============================  ==================================
placed cells, slice                   34,000            49,035                           release run, routed
placed cells, top (own)               32,000            33,398                           release run, routed
placed cells, block                   304,000           327,608                          release run, routed
slice utilization at start            63%               62.9%                            release run
slice setup and hold slack                              +25.0 ps, +10.2 ps               release run, slice run 12
top setup and hold slack                                +19.0 ps, +9.6 ps                release run, top run 60
slice budget, worst place             130 ps            +31.8 ps setup, +36.2 ps hold    flat-timing
worst read latency                    14 cycles         14 cycles                        testbench, RTL and flat netlist
``clk_core`` insertion delay          at most 600 ps    511.1 to 626.0 ps (limit 650)    flat-timing, SS
skew across both levels               at most 100 ps    114.9 ps (limit 120)             flat-timing, SS
hub-to-slice mean offset              at most 60 ps     15.2 ps                          flat-timing, SS
static IR drop, slice and top         1.0%, 1.5%        0.52%, 0.91%                     release run
power, slice and top                                    71.8 mW, 453.7 mW                release run, estimate
SLVT share, flat                      below 35%         8.9%                             release run
scan chains                           28                28, 52,352 flops                 release run (scan shift)
====================================  ================  ===============================  ==================================
