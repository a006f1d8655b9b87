Top routing
===========

The first global routes of the top failed on the capacity of the corridors,
not on their layers. The slices cover every layer up to M6, so a horizontal
wire can only run in the spine and the two side channels, three rooms of
11.88 um across the whole width. Each run below changed what the run before
showed in its congestion report and in its placement. All runs are at 8
threads on the same slice abstract, and the timing figures are the flow's own
placement estimates.

Run 10, the OR of the westbound buses as one tree
--------------------------------------------------

Synthesis built the OR of the six slices' westbound buses as one tree, and
the placer put its gates near the slice pins in the spine. Every slice's
outputs then ran west on their own wires:

.. code-block:: text

   [WARNING GRT-9012] 28% of the die asks for more than detailed routing can fill, up to 413%
   [WARNING GRT-1285] 1333 nets must cross the edge of the area from (0.0, 0.0) to (249.7, 259.2) um,
     but at these settings the router counts 1271 tracks across it

The RTL now builds the OR column by column from ``pdcp_bus_merge`` instances
(see the "Bus plan" chapter, section "Westbound buses"), and synthesis keeps
them whole.

Runs 11 to 13, merge gates and gaps
-----------------------------------

With the column merge the overflow fell to 1.3% of the die, in the spine of
the two east columns. The pair gates and the chain gates were then held in
the side channels, but the repair rebuilt some chain gates as new cells that
joined no region, and these and many repair buffers stood in the 6-um gaps
between slices, which drew 1,663 nets into one gap. Timing repair now
neither rebuilds nor copies gates at the top, and the rows in the gaps and
the east strips are cut.

Runs 14 to 16, leg commands and the hub's own buffers
-----------------------------------------------------

The spine still carried the leg commands, reports and polls beside the
ingress bus. Each of these 89 nets now gets a tap and a climb buffer a column
in its leg's side channel (``flow/top/bus_taps.tcl``). The port buffers and
other buffers between the hub's own cells joined no group, and the placer
kept them out of the hub's region, so that 250 ``pdcp_data`` nets crossed
the strip's edge twice. Such buffers now join the hub's group before every
legalization (``flow/top/hub_adopt.tcl``).

=====  ==========================================  ================  =============  ==============
run    change                                      die over 100%     edges short    placed WNS (ps)
=====  ==========================================  ================  =============  ==============
10     one OR tree (before)                        28%               295,700        -193
11     column merge                                1.3%              471            -260
13     merge gates in channels, gaps cut           2%                740            -331
15     command taps, hub buffers adopted           2%                68             -853
16     taps split from climbs                      1%                53             -614
17     less reserve on M3 to M7, congestion kept   1%                559            -727 after tree
18     17 on the routed slice's new views          51%, then 26%     284,880        stopped
=====  ==========================================  ================  =============  ==============

Run 17 went on to detailed routing with the congestion kept. Its violations
fell from 12,955 after the first iteration to 4,961 after the fifth, about
3.5 minutes an iteration, and it was stopped to rerun the top on the routed
slice's new views. Run 18 changed nothing else, but its netlist came out of
synthesis anew against the new slice Liberty, and its first global route put
51% of the die over capacity, up to 3,819% near (457.1, 120.8) um, at the
spine beside the middle column. The repair then found 2,970 hold misses, up
to -363 ps at ``u_regs.tick_period``, and added 2,124 hold buffers, after
which 26% of the die was still over. The run was stopped. Why the same
settings route so differently on a new netlist is not yet known; the hold
misses point at the balance of ``clk_axil`` against ``clk_core`` once the
clock nets are routed round the crowded channels.

The timing fell as the buses left the spine. The worst path of run 16 runs
from leg B's command flop to slice 5 through three taps and 20 repair
buffers, 1.41 ns in all, with stages of 100 to 180 ps where the buffers stand
200 um apart in the channel. The placement estimate leads these wires round
the slices, and the repair did not insert buffers closer together. This is
open: the routed top's timing is recorded in the sign-off excerpts.

Runs 19 to 21, routing without repair at global route
-----------------------------------------------------

Run 19 left out the repair at global route, and the top routed in 89 s with
30 violations after eight iterations, which the ECO's reroute of their 27
nets cleared. Extracted, it missed setup by 187 ps and hold by 34 ps in the
flow's own timing, and the sign-off's timing of the same layout found:

.. code-block:: text

   fail setup/func/SS: -0.2223 ns, u_leg_b.rep_ack_entry[3]$_DFF_P_/QN to g_slice[5].u_slice/b_ack_entry[3];
        357 of 11138 endpoints miss
   fail hold/func/FF: -0.04489 ns, lega_ack[7] to u_leg_a.ack_port[7]$_DFF_P_/D; 523 of 11138 endpoints miss
   PASS routing 6 of 6 items passed

The worst setup path takes 0.87 ns from the hub's flop to slice 5's pin. Of
that, about 0.35 ns is spent in two runs of five or six ``BUFx2`` buffers
that stand side by side and drive under 1 fF each, strung by the repairs
before routing. Two ECOs on a copy of the routed top tried to mend this:

=====  ==================================================  ==============  ==============
run    ECO                                                 setup (ps)      hold (ps)
=====  ==================================================  ==============  ==============
19     reroute of the router's violations only             -185.9          -33.7
20     432 chained buffers taken out, then full repair     -760.1          -1.2
21     repair of slew and hold alone                       -966.4          -4.0
=====  ==================================================  ==============  ==============

Both repairs cost far more setup than they mended hold, on paths that the
ECO did not print, and the top keeps the ECO of run 19. The chains and the
hub's late clock leaves are open.

Run 22, tap nets kept whole
---------------------------

Run 22 kept the output nets of the taps and climb buffers out of every
repair, so that no chain could be strung on them, on a copy of the flow at
the current slice views. The placed setup estimate improved from -332 to
-246 ps, but the routed top missed setup by 230 ps before its ECO, worse
than run 19, and the detailed route left 479 violations, which the ECO's
reroute brought to 73 at a setup of -389 ps. The change was not kept: the
chains are not the only cost on these paths, and the leg buses need more
than their taps to meet 0.65 ns.

Runs 23 to 26, stations on the leg buses
----------------------------------------

The leg buses now pass a station in each column (see the "Bus plan" chapter,
section "Stations"). The command taps went with them, since each station
drives its column's climb and the run from the hub to the stations has a
whole cycle. Run 23 placed this netlist with the platform's wire estimate
and missed by 359 ps at placement, on the spine and on the runs to the
stations:

.. code-block:: text

   g_slice[2].u_slice/tick_now[9]            740.7   1004.8   -264.2 (VIOLATED)
   u_leg_a.out_data[29]$_DFF_P_/D            882.2   1040.3   -158.0 (VIOLATED)
   g_column[2].u_east_a/out_bus[9]$_DFF_P_/D 875.9   1010.1   -134.3 (VIOLATED)

The spine path took 20 ``BUFx6f`` about 32 um apart, at 34 ps a stage. The
platform prices every signal wire at 32.3 ohm/um, between M2 and M3, while
the long buses run on M4 and M6 (20.3 and 11.9 ohm/um), so the estimate
doubled their wire delay and repair strung buffers along them. From run 24
the top prices signal wires at the mean of M4 and M6 before global routing
(``flow/top/wire_rc.tcl``), and the placement stage's repair takes that
figure again after the stage has read the platform's.

Run 25 kept a quarter of each slew and load limit in hand before routing
(SLEW_MARGIN and CAP_MARGIN of 25), because a station's output to the next
column's merge gate came out of run 24 at 824 ps of slew on 52 fF: its
routed wire was 20% heavier than the estimate that passed. Its ECO repaired
setup and hold on the routed top for the first time. In run 24 the ECO's
repair_design had added 6,208 buffers in 4,837 nets, most of them on the
climbs over the slices, and global routing then failed (GRT-0232), so the
top's ECO no longer runs that repair. Run 26 buffered every wire over 150 um
after global placement and came out 397 ps short before its ECO. It was
stopped, and the change was taken back.

The figures are the flow's own timing of the extracted top, each corner in a
session of its own on the final SPEF, with the slices' views.

=====  ====================================  =========  =========  ==========  ========  ===========
run    change                                placed     setup SS   hold FF     slew      router
=====  ====================================  =========  =========  ==========  ========  ===========
19     no stations (before)                  -614       -185.9     -33.7       47 pins   0 after ECO
23     stations, platform wire estimate      -358.7     not run    not run     not run   not run
24     wire estimate of M4 and M6            +10.2      -73.8      -99.2       16 pins   0 after ECO
25     slew and load margins, ECO repair     +10.2      +15.6      +4.2        2 pins    0 after ECO
26     wires over 150 um buffered            stopped    -397.4     not run     not run   stopped
=====  ====================================  =========  =========  ==========  ========  ===========

The two slew misses of run 25 (358 and 338 ps against 320) are wires of 216
and 200 um between columns, from a station's inverter and from a merge gate
to the next column's merge gate. The ECO now splits such a wire with a
buffer halfway when its far end misses the slew limit. Run 24's hold miss was
on the paths from ``clk_axil`` registers to ``clk_core`` registers, whose
trees differed by 223 ps at the fast corner, although the trunk script had
balanced them at the slow corner on placement estimates.

Runs 27 to 36, the grid, the hub's trees and repeaters
------------------------------------------------------

Run 27 took the new supply grid (see the "Specification" chapter, section
"Power grid") and the new trunk script, which moves each tree cell into the
region of its registers, gives the port registers taps of their own and
holds the trunk in place. Its clock came out about 90 ps earlier than in run
25 (a target of 553 ps against 640 at the slow corner, on placement
estimates), but the stations of the middle column, hung off the end of their
branch, came 22 ps late, and the ECO's hold repair then drove the climbs over
the slices with ``HB1xp67`` delay cells (95 pins over the slew limit). The
station taps are now fed early enough to be delayed (the middle column's
from the trunk, the others from the first buffer of their branch), and the
tree stage and the ECO take the platform's list of barred cells.

With the clock earlier, the spine to the east column came out 60 to 190 ps
short in runs 28 to 31, on chains of ``BUFx2`` to ``BUFx4`` that the repair
had left on its nets. The hub's registers now lead the slices' by 45 ps
(HUB_CLOCK_LEAD), and from run 34 every spine net has a ``BUFx12f`` tap at
each column and repeaters at most 110 um apart, held in place through global
placement and kept from the repair (``flow/top/spine_repeaters.tcl``). Run
35 did the same for the leg buses in the side channels
(``flow/top/channel_repeaters.tcl``), and run 36 put those repeaters in the
merge regions, since the legalizer had pushed 40 of them into the spine.

The figures are the flow's own timing of the extracted top, each corner in a
session of its own on the final SPEF.

=====  =============================================  ==========  ==========  ==========  ==========
run    change                                         setup SS    hold FF     slew        router
=====  =============================================  ==========  ==========  ==========  ==========
25     (before)                                       +15.6       +4.2        2 pins      0
27     grid, trunk script                             -103.4      not run     95 pins     0
29     station taps fed early, rebuilt slice          -83.7       not run     many        0
30     hub lead of 30 ps                              -104.1      not run     not run     0
31     hub lead of 45 ps, setup margin of 40 ps       -191.0      not run     not run     0
34     spine repeaters                                -113.2      not run     not run     ECO failed
35     channel repeaters                              -10.5       -16.4       many        0
36     channel repeaters in the merge regions         +37.3       -51.4       0           0
37     no hub lead, lateness measured on run 36       +30.2       +23.4       1 pin       0
38     ECO hold margin of 15 ps, split at 288 ps      +41.4       +12.5       0           0
39     split at 230 ps                                +41.6       +9.4        0           0
=====  =============================================  ==========  ==========  ==========  ==========

The setup margin of run 31 was taken back. In run 35 the worst setup path
is ``scan_in[3]`` to slice 3's ``scan_in[3]``, and the worst on a functional
path is +9.7 ps. Its hold misses are at the port flops of leg B and the
ingress, where the ECO's two-corner session reads the fast corner's hold 20
ps better than a session of that corner alone, so the top's ECO repaired
hold to a margin of 25 ps from run 36.

Run 36's hold misses are at the leg B data outputs. The hub's lead put its
port registers off the mean arrival of the top's registers, by which the
port budgets are set, and routing made the stations 14 to 63 ps later than
their estimate, column by column. Run 37 took the lead back and balanced
each column's stations for its own lateness. The sign-off's run on run 37
found five channel repeater inputs at up to 343 ps of slew and one path
from ``clk_axil`` to ``clk_core`` 6.2 ps short, padded with nine hold
buffers by the 25-ps margin, which had added 6,170 hold buffers in all. Run
38 repeats run 37's ECO and final stages with a hold margin of 15 ps and a
split of every wire within a tenth of the slew limit: 1,931 hold buffers,
setup +41.4 ps and hold +12.5 ps. Its sign-off run still read five channel
repeater inputs over the limit (343 ps at worst, where the flow's extraction
gave 251 ps), so run 39 repeats the ECO with the split at 230 ps: 126 wires
split, setup +41.6 ps and hold +9.4 ps in the flow's own timing. Run 39 is
the layout that the sign-off record describes (setup +14.8 ps, hold -3.0 ps
on four scan paths, one pin 40 ps over the slew limit).

Runs 40 to 45, the ECO on the sign-off's extraction
---------------------------------------------------

Run 39's ECO met its 15-ps hold margin, and the sign-off then read hold 3.0
ps short on four scan paths of column 0's westbound station, whose flops hang
on two trees 50 ps apart. The difference lies in the extraction, not in the
timer: the same timing session on run 39's database read +9.4 ps at the
fast corner with the layout tool's extraction (with or without
``-for_timing``) and -2.95 ps with the sign-off's SPEF, as the sign-off did.
Both extractions use the kit's rules and the same via resistances, but the
sign-off's open OpenROAD reads the top's total capacitance 4.6% lower, and
long wires up to a fifth lower (a spine tap net: 27.7 fF against 21.6 fF).
Run 40, a copy of run 39's ECO with a split of bounded length, was not
finished.

From run 41 the ECO writes its database as DEF, has the open OpenROAD
extract it in a session of its own, and times on that SPEF
(``ECO_EXTRACTION = openroad``). The slew split now puts a chain of buffers
along an L-shaped path clear of the slices, at most 100 um apart, where it
had put one buffer at the driver whenever halfway lay over a slice (run 39's
0.360-ns pin was such a 211-um wire). Legalizing moves split buffers up to 90
um from their places in the full side channels, so from run 43 the ECO
repeats the split on the routed and extracted result, up to three rounds.

Run 42 also rebalanced every clock group on run 39's routed arrivals: its
groups came within 100 ps of each other, but two input paths to the slices
lost setup (-32.3 ps), and it was kept aside. Run 45 takes only two of its
changes: the registers within 20 um of the spine (the reset pipes) get a tap
of their own, since the tree builder had hung them below a buffer in the
south channel (240 um of wire out and back, 90 ps after the rest of their
group), and ``clk_axil``'s entry registers, which came 130 ps before its
other registers, take that much more delay.

The figures are each corner in a session of its own on the ECO's last SPEF
(the open extraction of the routed database), with the slices' views.

=====  ===============================================  ==========  ==========  ==========
run    change                                           setup SS    hold FF     slew
=====  ===============================================  ==========  ==========  ==========
39     (before, on the layout tool's extraction)        +41.6       +9.4        0
41     ECO on the open extraction, split of 100 um      +6.35       +11.28      2 pins
42     every clock group rebalanced, two split rounds   -32.35      -8.70       7 pins
43     run 41 with three split rounds                   +6.35       +10.91      1 pin
44     split at 290 ps instead of 230                   +3.66       +10.90      0
45     spine registers' tap, ``clk_axil`` entry delay   +9.14       +11.67      0
=====  ===============================================  ==========  ==========  ==========

Run 39's sign-off read +14.8 ps, -3.0 ps and one pin over its limit. Run 42's
figures are on its second round's SPEF. Run 44 repeats run 43 with the split
at 290 ps, within a tenth of the limit: at 230 ps, a margin for the layout
tool's lighter slews, 160 wires were split, and one buffer that legalizing
had moved still left its input 19 ps over the limit after three rounds.

Runs 46 to 51, on the slice without barred cells
------------------------------------------------

Each slice run changes the slice's timing views, which synthesis and every
later stage of the top read, so each of these top runs starts from a new
netlist. The figures are the sign-off command's own (``--only
slack,electrical``) on each run's routed top, setup at the slow corner and
hold at the fast corner, in the func mode.

Run 46 is run 45's flow on slice run 10, whose ECO no longer places barred
cells. It met setup by 0.17 ps, on ``legb_req_valid`` to
``u_leg_b.req_ready``, a port input with four hold buffers, and hold by 12.3
ps. Run 47 took the slice's setup margin (slice run 11) and let the top's ECO
take hold buffers off paths under 25 ps of setup where 45 ps of hold slack
remain (``ECO_TAKEBACK_SLACK``, ``ECO_TAKEBACK_HOLD``). It missed setup by
73.7 ps on the first hop of slice 0's reset pipeline:

.. code-block:: text

   fail setup/func/SS: -0.073699 ns (at least 0),
        g_slice[0].u_reset_pipe.stage[0]$_DFF_P_/QN to g_slice[0].u_reset_pipe.stage[1]$_DFF_P_/D

The first stage of every pipeline stood with the synchronizers at the
southeast corner and the second beside its slice's reset pin, so that hop ran
650 um to the west column in one cycle, through 20 buffers. Run 48 spreads
the stages evenly along the way from the corner, up the east end to the spine
and west along it: each slice's first stage stands halfway, in the spine, and
the hub pipeline's first two stages at a third and two thirds. The reset
pipes then met setup, and the worst path became a scan input to slice 3
(-14.2 ps).

In the func mode a scan input's only path is into a slice's scan input pin,
whose setup arc in the slice's timing view does not see that scan_en holds
the scan flops on their data inputs. Run 49 took one hold buffer off each scan
input's path inside the slice (slice run 12), but its top routed the scan
wires through a chain of drive-2 buffers, one of which drove 250 um of wire,
and missed setup by 48.7 ps; its hold repair also left 20 scan hops in
column 1's westbound leg B station 19 ps short after legalizing and routing.

Runs 50 to 53 change only the ECO, on run 49's routed database, so each
starts from the same routed top. Run 50 repeats the hold repair in the ECO's
later rounds while hold is short after routing, and gives each long wire
(over 100 um from driver to load) on a path that misses setup the slew
split's chain of buffers. Run 51 also drives each block input on such a path
from a strong buffer beside the pin. Run 52 first takes out the repair's
buffers on those paths that drive one load within 10 um: three such buffers
in a row stood at the head of the scan input's wire. It then missed setup by
0.7 ps on ``legb_req[16]``, a port input whose seven hold buffers included
one that the later hold round had added at the first round's 15-ps margin.
Run 53 gives the later rounds a margin of 8 ps, the hold uncertainty.

=====  ===============================================  ==========  ==========
run    change                                           setup SS    hold FF
=====  ===============================================  ==========  ==========
46     slice run 10 (no barred cells)                   +0.17       +12.3
47     slice run 11, the top ECO's hold take-back       -73.70      +6.7
48     reset pipe stages spread along the way           -14.24      +12.3
49     slice run 12 (scan inputs' padding)              -48.74      -19.2
50     hold rounds, long wires split on setup paths     -37.69      +14.7
51     a strong buffer at each slice pin on such paths  -15.33      +14.7
52     idle buffers taken off such paths                -0.71       +14.7
53     later hold rounds at a margin of 8 ps            +10.88      +9.71
=====  ===============================================  ==========  ==========

The ECO's own timing of the top, both corners in one session, read setup
-346 ps after run 53: it times the reset's bound from ``rst_core_n`` through
the synchronizers to the AXI4-Lite slave's state registers, which the
sign-off's timer does not, and its setup repair spends its passes there.
Its hold figures agreed with the sign-off's within 0.1 ps.

Runs 54 to 59, the clock limits in the flat timing
---------------------------------------------------

Run 53 met setup and hold at sign-off, but the flat timing
(``scripts/flat_timing.py`` on the sign-off's netlists and SPEF) read a
``clk_core`` insertion of 661.1 ps against the limit of 650, at column 2's
westbound leg B station in the north channel. The east column's station tap
hung off the branch that runs from the trunk to the middle column and back
east, and its stations came 50 ps after the slices before any delay was
added.

Run 54 fed that tap from the trunk where it climbs the gap west of the east
column. The stations then came 57 ps before the estimate by which the trunk
script balances them, so the skew grew to 157 ps (min 478.6 ps at the east
column's south station), and the flat timing's port hold read -9.0 ps. Run
55 corrected the east stations' and the slices' lateness figures from run
54's routed arrivals: the skew was still 130 ps, because the east column's
north and south stations, on one tree, now came 70 ps apart.

Run 56 kept the east column's feed from its branch, as in run 53, and gave
its north channel stations a tap of their own: insertion 637.3 ps and skew
97.8 ps, but the flat port hold read -13.3 ps at ``pdcp_free_ready``, since
the hub's registers came 47 ps after the slices. Run 57 lowered the slices'
lateness figure from 24 to 9 ps, as run 54 had measured: hub-to-slice 20.8
ps and the flat hold met, but column 1's north stations reached 653.3 ps.
Run 58 gave every column's north channel stations their own tap, and
missed setup by 41.1 ps on a scan input's path to slice 0, with one pin over
its slew limit. Run 59 took run 57 and raised the middle column's stations'
lateness figure by 20 ps, so that their tap got no delay: the latest sink
stayed at 652.4 ps and the skew grew to 129 ps. Run 57 was released as 1.0,
with its insertion listed in ``signoff/pending``.

=====  ==============================================  =========  =========  =========  ==========  ===========
run    change                                          setup SS   hold FF    insertion  skew        flat hold
=====  ==============================================  =========  =========  =========  ==========  ===========
53     (as above)                                      +10.88     +9.71      661.1      109.8       met
54     east stations fed from the trunk at the gap     +22.52     +7.27      635.7      157.1       -9.0
55     run 54 with lateness from its own arrivals      -29.13     +1.25      637.4      130.5       -0.4
56     east north stations on a tap of their own       +22.02     +7.34      637.3      97.8        -13.3
57     run 56, slices' lateness figure 9 ps            +28.04     +12.94     653.3      111.4       met
58     a north tap for every column                    -41.11     +13.51     not run    not run     not run
59     run 57, middle stations' figure 34 ps           +4.43      +9.32      652.4      129.0       met
=====  ==============================================  =========  =========  =========  ==========  ===========

Setup and hold are the sign-off command's (``--only slack``), in ps;
insertion (the latest register, slow corner) and skew are the flat timing's,
in ps. Run 55 missed setup on a scan input's path to slice 0, whose wire the
router took through a chain of buffers again.

Runs 60 and 61, a tap in each side channel
------------------------------------------

Run 57's latest sinks read in the flat timing's session (sign-off netlists
and SPEF, slow corner) show the cause of the 653.3 ps. The middle column's
stations hung on one tree from a tap at the spine. Its north half climbed
over slice 1 to a ``BUFx8`` at (257, 250) um, which drove a 163-um wire
along the north channel to a ``BUFx24``: 41 ps of wire into the ``BUFx8``,
80 ps of wire after it and a slew of 261 ps at the ``BUFx24``'s input. The
tree builder had priced that wire as M5 at placement. The column's south
stations came at 542 to 565 ps, its north ones at 652 to 653 ps. The west
and east columns' station trees spread less (565 to 610 ps and 557 to
641 ps), the east one's north half already on a tap of its own.

Run 60 gives the stations of each column and side channel (north and south,
six groups) a tap of their own in the channel itself, at the middle of the
group's registers, and feeds it from the spine by a climb of ``BUFx12f``
trunk buffers on the trunk's layers and rule (one buffer for climbs up to
225 um). The spine buffer ahead of each climb is where the balancing adds
delay. The tree below each tap then spans its channel alone. All six groups
take the strays' lateness figure of 40 ps. A first try left the north
groups off the root buffer's load list, so the middle column's north climb
hung on the clock port's own net, 340 um away, and the estimate of every
sink rose by 100 ps; it was stopped at the tree stage and not routed.

Run 61 gave each of the six groups a lateness figure of its own, the strays'
figure less the amount by which the group had come before the slices' mid
arrival of 554 ps in run 60 (31, 23, 16, 11, 38 and 48 ps for the west,
middle and east columns, north then south). The router then took the
trunk's climb up the gap west of the east column another way: the wire from
the first trunk buffer to the second took 55 ps against 27 ps in run 60,
with a slew of 167 ps against 83 ps, and every sink came about 27 ps later.
Its latest register reached 669.2 ps and its flat hold missed by 2.1 ps at
``legb_req[3]``. The figures stay as in run 60, which is the layout kept.

=====  ==============================================  =========  =========  =========  ==========  ===========
run    change                                          setup SS   hold FF    insertion  skew        flat hold
=====  ==============================================  =========  =========  =========  ==========  ===========
57     (as above)                                      +28.04     +12.94     653.3      111.4       met
60     a tap in each side channel, by a trunk climb    +19.04     +9.56      626.0      114.9       +9.1
61     run 60, a lateness figure for each group        +5.57      +7.84      669.2      114.2       -2.1
=====  ==============================================  =========  =========  =========  ==========  ===========

Setup and hold are the sign-off command's (``--only slack,electrical``, both
passing), in ps; insertion, skew and flat hold come from the flat timing
(``make flat-timing`` on the sign-off's netlists and SPEF), in ps. In run 60
the core clock reaches its sinks between 511.1 ps (column 1's westbound leg B
station in the north channel) and 626.0 ps (``u_ingress.stage_data[13]``,
behind the ingress stage's clock gate, whose tree came 50 ps after the
others before any delay was added), with a hub-to-slice offset of 15.2 ps;
the flat setup is +19.0 ps and every slice place meets its budget. The
station groups' mean arrivals in run 60 are 545 and 537 ps (west column,
north and south), 530 and 525 ps (middle) and 552 and 562 ps (east); the
slices' means are 540 ps in the west column and 566 to 568 ps in the others.

