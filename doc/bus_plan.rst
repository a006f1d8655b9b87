Bus plan
========

Five buses connect the hub at the west end with the six slices, and each of
them runs most of the block's length. The ingress spine runs east along the
middle corridor. Each leg has a command bus that runs east in its own side
channel (leg A in the south channel, leg B in the north) and a westbound bus
that returns the slices' beats and answers in the same channel. A spine signal
is launched by a flop at one end and captured by a flop at the other. A leg
signal also passes one station, a register bank in its column's part of the
side channel, so each slice is two cycles from the hub each way on its legs'
buses, wherever it is placed.
You find the signals and their meaning in the "Microarchitecture" chapter,
sections "Hub to slice" and "Slice to hub", and the floorplan and the slice
budget in the "Specification" chapter.

The slices stand in three columns:

======  ================  ==================  ======================
column  slices            x (um)              clock pin x (about, um)
======  ================  ==================  ======================
0       0 (R0), 3 (MX)    45.94 to 250.28     148
1       1 (R0), 4 (MX)    256.22 to 460.55    358
2       2 (R0), 5 (MX)    466.49 to 670.83    569
======  ================  ==================  ======================

The figures in this chapter are planned unless a run is named. The routed
buses are measured in `Routed buses`_.

Buses
-----

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 22 22 15 15

   * - bus
     - width
     - direction
     - corridor and layers
     - repeaters
     - stations
     - feedthroughs
   * - ingress spine (``ing_*``, ``tick_advance``, ``tick_now``, ``frame``)
     - 220
     - east
     - spine, 126 signals on M4 and 94 on M6, with a 12-um M5 stub at each
       column to the two opposite slice pins
     - SLVT ``BUFx12f`` every 110 um on M4 and 150 um on M6, and one tap
       buffer per column
     - hub command flop, slice input flop
     - none
   * - leg A commands, reports and polls (``a_cmd_*``, ``a_ack_*``,
       ``a_poll_*``)
     - 45
     - east
     - south channel on M4 and M6, then at each column a 118-um climb on M7
       over the bottom-row slice to the spine
     - the column's station drives the climb, and repair buffers the run
       from the hub to the stations
     - hub command flop, the column's station ``g_column[c].u_east_a``,
       slice input flop
     - none
   * - leg A westbound (data, notices, freed handles, chunk credits,
       ``a_out_*``, ``a_rep_*``)
     - 170
     - west
     - spine at each column, a 124-um drop on M7 over the bottom-row slice,
       then the south channel on M4 and M6 to the west edge
     - an OR of the column's two slices and, after the station, an OR with
       the columns further east, both in the south channel, then repair
       buffers
     - slice output flop, the column's station ``g_column[c].u_west_a``, leg
       A port flop
     - none
   * - leg B commands, reports and polls (``b_cmd_*``, ``b_ack_*``,
       ``b_poll_slice``)
     - 44
     - east
     - north channel on M4 and M6, then a 118-um climb on M7 over the
       top-row slice
     - as leg A
     - hub command flop, ``g_column[c].u_east_b``, slice input flop
     - none
   * - leg B westbound (data and notices, ``b_out_*``, ``b_rep_*``)
     - 157
     - west
     - spine at each column, a 124-um rise on M7 over the top-row slice, then
       the north channel on M4 and M6 to the hub strip
     - as leg A westbound
     - slice output flop, ``g_column[c].u_west_b``, leg B port flop
     - none
   * - clocks (``clk_core``, ``clk_axil``)
     - 2
     - west
     - south channel on M6 from the southeast corner, ``clk_core`` up the
       gap west of column 2 on M7 and balanced along the spine on M6,
       ``clk_axil`` on to the hub, both with double spacing
     - clock buffers every 150 um
     - none
     - none
   * - resets, scan control and scan chains
     - 60
     - both
     - south channel for the resets, ``scan_en`` and the 28 chain inputs
       (``scan_mode`` stays at the hub), north channel for the 28 chain outputs, M7 climbs at each
       column
     - RVT buffers every 150 um
     - the reset pipeline's flops only
     - none

The widths are counted from the signal tables of the "Microarchitecture"
chapter. Leg A's buses are wider than leg B's by ``a_poll_free`` eastbound and
by the freed-handle and chunk-credit answers westbound (13 signals).

Westbound buses
~~~~~~~~~~~~~~~

Each slice drives zeros on its westbound outputs unless it is sending a beat or
answering a poll, and the hub's view of a westbound bus is the OR of all the
slices' outputs. That OR is built in the corridors and not at the hub, and each
corridor therefore carries a single copy of each westbound bus. The RTL builds
it column by column from ``pdcp_bus_merge`` instances, which synthesis keeps
whole:

* ``g_column[c].g_pair.u_pair_X`` joins the column's two slices.
* ``g_column[c].u_west_X`` registers the column's bus.
* ``g_column[c].g_chain.u_chain_X`` joins the registered bus with the bus from
  the columns further east.

The placement script holds all three, and the column's eastbound station
``g_column[c].u_east_X``, in the leg's side channel within the column's span
(regions ``merge_a_c`` in the south channel, ``merge_b_c`` in the north
channel). The east column has no chain gate, and its station output runs
straight to the next column's chain gate. Each signal of a westbound bus therefore crosses at
most one column boundary a corridor, and the gates take the place of
repeaters where they stand. Top run 10, in which synthesis built the OR of all six slices as
one tree, did not route: 1,333 nets had to cross the east edge
of column 0 against 1,271 tracks across it.

Both westbound buses end at their leg's port flops in the hub strip, because
the hub's region holds every port flop. Leg B's pins stand on the north edge
of the hub strip, so that its port nets do not cross the strip's edge beside
the buses (record top-routing).

Stations
~~~~~~~~

Each leg bus has one station each way in every column, and the spine has none.
Routed without stations, the leg buses missed setup by up to 222 ps at the
east column (top run 19): the path from the hub's command flop to a slice pin
took 0.87 ns against the slice budget's 0.65 ns, and the westbound path out of
the east column missed by 114 ps (record flat-timing). With a station in each
column the run from the hub to the station has a whole cycle, and the climb
from the station to the slice pins is at most 124 um.

Because the read latency must be equal for all slices, every column has its
stations, and each costs every slice a cycle. The worst read latency is
therefore 14 cycles, equal to the specification's limit, and a report takes 5
cycles to the slice's entry state against 6. The hub issues each command one
cycle earlier in the frame, and it matches each poll's answer to the slice that
it polled four cycles before. No cycle is left for another station on these
paths.

Feedthroughs
~~~~~~~~~~~~

No bus feeds through a slice. All slice pins face the spine, and a bus that
entered a slice would leave it on the same edge and would still need a jumper
across the spine at each slice boundary, which gives no capacity back. A
feedthrough would also be present in all six instances, including those whose
place does not use it. The buses that must cross a slice (the leg buses between
the spine and their side channel) do so on M7, which the slices leave to the
top, and each crossing is short enough to need no repeater.

Routed buses
------------

The table below is generated from the routed top by ``scripts/bus_report.py``.
The script reads the routed DEF and follows every slice pin of each bus, at
all six places, back through repeaters and stations to the flop or port that
launches it, or forward through merge gates, repeaters and stations to the flop
or port that captures it. It then times the paths through those pins in the
layout tool, with the slices by their timing views as the sign-off times the
top, the top's extracted parasitics, and the constraints' 5% derates. It fails
on a bus whose pins it can't find, on a path that ends at a slice or at logic,
on a leg bus without exactly one station per path, on an entry of the DEF's
components, pins or nets that it can't read, and on any line of the timing log
that it can't read.

.. include:: bus_table.inc

The table's title names the layout that it was made from. The script read
the routed DEF of top run 60, the netlist and parasitics that the sign-off's
record run wrote for that layout (its slack check passed, with setup met by
19.0 ps and hold by 9.6 ps), and the abstract and timing views of slice run
12. The reset and scan signals keep the least setup slack of the buses,
+36.9 ps at SS on a scan input, and the leg A westbound bus the least hold
slack, +18.7 ps at FF.

The columns mean the following:

* width: the bus's pins on one slice.
* layers: each layer's share of the routed wire of all the bus's nets, where
  it is at least 5%.
* wire per signal: the routed wire of all the bus's nets, divided by its width.
  It includes the branches to all six places.
* longest path: the sum of the cell-to-cell distances along the longest path
  from the launching to the capturing register, measured along x and y.
* repeaters: the buffers and inverters on the bus's paths, counted once each,
  with the least and most on one path. The merge gates of a westbound bus are
  counted apart.
* spacing: the mean over all paths of the path length divided by the number
  of its repeaters plus one.
* stations and feed-throughs: the stations that each path passes, and the
  slices that a path passes through.
* setup and hold: the worst slack of the paths through the bus, in mode
  ``func``. A path that ends at a slice pin is timed against the slice's
  timing view, and so against the slice budget. The sign-off's own pair is
  setup at SS and hold at FF.

The core clock is a clock tree, and its slacks are not figures of the bus.
Its row gives the trunk from the ``clk_core`` pin to the slices' clock pins.
The reset and scan row holds ``rst_core``, ``scan_en`` and the chain inputs
and outputs of each slice.

To make the table again from a signed-off top, run the script on that top's
DEF, netlist and parasitics and on the slice's abstract and timing views, for
example:

.. code-block:: sh

   LAYOUT_EXE=... python3 scripts/bus_report.py \
       --def build/signoff/pdcp_top/layout/final.def \
       --netlist build/signoff/pdcp_top/layout/final.v \
       --spef 'build/signoff/pdcp_top/parasitics/{corner}.spef' \
       --slice-lef build/flow/slice/results/asap7/pdcp_slice/base/pdcp_slice.lef \
       --slice-lib 'build/flow/slice/results/asap7/pdcp_slice/base/pdcp_slice_{corner}.lib' \
       --source 'top run NN' --table doc/bus_table.inc

``make -C tests/cases/bus_report`` runs the script on small inputs, including
bad ones that it must reject.

Repeater spacing
----------------

The spacing is derived from the kit's typical layer resistance and capacitance
(the figures that the flow uses before extraction) and from the Liberty table
of the repeater at the slow corner. The flow places the repeaters of the spine
and of the leg buses between columns itself, before global placement
(``flow/top/spine_repeaters.tcl`` and ``flow/top/channel_repeaters.tcl``): a
``BUFx12f`` tap at each column and repeaters at most 110 um apart, held on the
rows of their room through global placement and kept from the timing repair,
which had left chains of weak buffers on these nets (record top-routing, runs
28 to 36). The extracted parasitics decide.

=====  ===========  ===========  ==================================
layer  r (ohm/um)   c (fF/um)    0.38 r c (ps/um2)
=====  ===========  ===========  ==================================
M4     20.3         0.189        1.46e-3
M6     11.9         0.176        0.79e-3
M7     12.5         0.147        0.70e-3
=====  ===========  ===========  ==================================

The repeater is an SLVT ``BUFx12f``. At SS with a 20-ps input slew its table
gives a drive resistance R of 0.76 kohm (the delay's slope against load), an
unloaded delay t0 of 15.9 ps and an input capacitance Cin of 2.34 fF. A segment
of length L then takes t0 + R (c L + Cin) + r L Cin + 0.38 r c L^2. The delay
per um is least for

    L = sqrt((t0 + R Cin) / (0.38 r c)),

and is then 2 sqrt(0.38 r c (t0 + R Cin)) + R c + r Cin.

=====  ==============  ==============  ===================================
layer  L, SLVT (um)    delay (ps/um)   for comparison, RVT (um, ps/um)
=====  ==============  ==============  ===================================
M4     110             0.514           136, 0.653
M6     149             0.399           185, 0.515
M7     159             0.364           197, 0.466
=====  ==============  ==============  ===================================

Repeaters are spaced at 110 um on M4 and 150 um on M6. The M7 crossings of 118
to 124 um are shorter than the 159 um at which a repeater would pay, so they
are driven by the tap buffer or an OR gate alone. The 631-um run from the hub
strip to the east column needs 5 repeaters on M4 or 4 on M6, 4.6 on average
over the two layers' shares. SLVT is chosen because the RVT buffer adds about
90 ps over that run, more than half the margin at the east end. With the tap
buffers and OR gates, the buses are planned at about 4,800 cells:

==================  =====  ============================================  =============
bus                 width  cells per signal                              planned cells
==================  =====  ============================================  =============
ingress spine       220    4.6 repeaters, 3 tap buffers                  1,670
leg A commands      45     4.6 repeaters, 3 tap buffers                  340
leg A westbound     170    about 3 OR gates, 4.6 repeaters               1,290
leg B commands      44     4.6 repeaters, 3 tap buffers                  330
leg B westbound     157    about 3 OR gates, 4.6 repeaters               1,190
total               636                                                  4,820
==================  =====  ============================================  =============

The resets and scan wires add about 100 RVT buffers.

Buses as routed
~~~~~~~~~~~~~~~

The routed top carries about twice the planned 4,820 bus cells, 7,596
repeaters and 1,652 merge gates on the data buses (see `Routed buses`_). The
repeaters at their derived spacing are only part of it. The flow also places
a tap at each column and climb buffers, the hold repair pads the short paths
into the stations, and the ECO splits every wire that comes within a tenth of
the slew limit (record top-routing, runs 38 to 45). The cell-to-cell spacing
on the paths is therefore shorter than the 110 to 150 um derived above.

The first placements put nearly all bus cells in the spine, because the placer
takes the shortest way from the hub to the slice pins (top run 8, record
top-placement). The flow now holds the merge gates, the stations and the
channel repeaters in the leg's side channel, gives each leg command a tap and
a climb buffer in its column, and places the spine and channel repeaters
itself (record top-routing, runs 11 to 16 and 34 to 36). The routed buses
follow their planned corridors, as the layer shares in the table show: the
spine on M4 and M6, and the leg buses on M4 and M6 in the channels and on M7
over the slices.

Corridor capacity
-----------------

An 11.88-um corridor holds 11.88 / 0.048 = 247 tracks on M4 and 11.88 / 0.064
= 185 tracks on M6, 432 in all (the pitches are those of the kit's technology
LEF). The global router keeps a quarter of each layer in reserve for vias and
pin access. That leaves 185 tracks on M4 and 139 on M6, 324 in all. Each
corridor's signals are shared between M4 and M6 in that proportion (57% and
43%).

===============  =========================================  =======  ==============  =====
corridor         buses                                      signals  with clocks,    use
                                                                     resets, scan
===============  =========================================  =======  ==============  =====
spine            ingress spine                              220      220             68%
south channel    leg A commands, leg A westbound            215      245             76%
north channel    leg B commands, leg B westbound            201      221             68%
===============  =========================================  =======  ==============  =====

The figures with clocks, resets and scan are the peak, at the east end, where
the chain wires of the slices further west are added (16 in each side channel,
and the top's own 4). The two clocks count 3 tracks each in the south channel
for their double spacing, and the resets and scan control 4 more. The load
falls towards the west as the chain wires leave for their slices. Over the
slices, each column carries at most 215 leg signals on M7 (170 westbound and 45
commands over the bottom row), against 204.3 / 0.064 = 3,192 M7 tracks across a
slice. The router left no DRC violation and no overflow on top run 60, and
the sign-off's routing check passed on it (record signoff-levels).

Slice budget in every place
---------------------------

The budget is the one given in the "Specification" chapter, section "Slice
budget". Inputs are stable by 0.65 ns and outputs by 0.25 ns after the slice's
mean clock arrival, with 60 ps of hub-to-slice skew. For each place, the table
gives the top's side of the three kinds of path at SS, on M4 (the slower
layer), with SLVT repeaters:

* Eastbound, the path is the launch flop's clock-to-output (66 ps for an SLVT
  ``DFFHQNx2``), 0.514 ps/um over the run from the hub strip (x = 40 um) to the
  farthest pin of the column, and 20 ps for the tap buffer and stub on the
  spine, or 40 ps for the tap buffer and the M7 climb of a command bus. The
  skew (60 ps) and the clock OCV (30 ps) are added, and the arrival is held
  against 650 ps.
* Westbound, the path is 20 ps for the OR gate in the spine, 45 ps for the M7
  crossing, 30 ps for the further OR gates over plain repeaters, and 0.514
  ps/um over the run to the port flops at the west edge. It is held against
  0.9524 - 0.25 - 0.03 - 0.01 - 0.06 - 0.03 = 0.572 ns (period, output budget,
  uncertainty, setup, skew and OCV).

The two slices of a column share their numbers, because their pins are opposite
each other.

.. list-table::
   :header-rows: 1
   :widths: 8 10 8 13 13 8 13 10

   * - slices
     - column
     - spine run (um)
     - spine arrival, margin (ps)
     - command arrival, margin (ps)
     - westbound run (um)
     - westbound path, margin (ps)
     - worst margin (ps)
   * - 0 and 3
     - 0
     - 210
     - 284, 366
     - 304, 346
     - 250
     - 224, 348
     - 346
   * - 1 and 4
     - 1
     - 421
     - 392, 258
     - 412, 238
     - 461
     - 332, 240
     - 238
   * - 2 and 5
     - 2
     - 631
     - 500, 150
     - 520, 130
     - 671
     - 440, 132
     - 130

On M6 each path is faster by about 0.115 ps/um, which adds about 75 ps of
margin at the east places.

Hold is set by the nearest places (slices 0 and 3). At FF on M6, the launch
flop and the 210-um run take about 100 ps, against the 60 ps by which a slice's
clock can be later than the hub's, so no input changes before the slice's mean
clock arrival, as the minimum input delay of 0 ns requires. The flow adds hold
buffers at the taps where the extracted figure falls short.

The six places meet one budget with at least 130 ps to spare at SS, as
planned, so the slice is hardened once and used in all places.

The flat timing of top run 60 with slice run 12 measures the margin at every
place with extracted parasitics (record flat-timing). The "Specification"
chapter, section "Margin at each place", gives the figures. Every place
meets the budget, and the east places keep less setup margin than the table
above plans (96 to 98 ps against 130 ps).
