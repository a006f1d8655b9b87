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
