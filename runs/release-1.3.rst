Release 1.3: two design fixes, both levels laid out again
==========================================================

Release 1.3 mends two faults of the released design and lays out both
levels again from the RTL. The counters and revision field of release 1.2
were folded into ``rtl/`` and ``tb/`` from the ECO's patches as they stood
(commit ``01d3ac2``), so the RTL now holds all of release 1.2's behaviour
and the layout no longer needs an ECO.

Expiry held over filling
------------------------

The interface specification (section Handle return) says that an expiry
that comes before an SDU's last beat waits until the SDU is complete and
then takes effect at once, and that a leg may read or report an SDU from
the cycle after its handle is issued. The hub issues the handle a fixed
five cycles after the last beat is taken. The slice makes the entry live
only when it writes the last chunk's link at the next phase 0, up to four
cycles after the last beat reaches it, and its expiry queue offers only
live entries, through a group summary a cycle old. The release therefore
started about three cycles after the entry went live. A report taken in the
cycle after the handle reached the entry first and set the cause to
delivered, and a read taken then found the entry live and was served. SDUs
of 4n+1 and 4n+2 beats, whose last beat lands in bank 0 or 1, failed so.

The fix is in the slice. When an entry goes live, its release starts in
that same cycle if its expiry is already queued in the wheel or the slice's
tick counter stands at the SDU's expiry. The ingress keeps the SDU's expiry
and timer flag with its last chunk for that compare, and the wheel hands
its queue to the entries. The entry goes from filling straight to
releasing, marked expired, and owes a notice to each leg still pending.
The tick reaches the slice one cycle after the hub and the last beat about
four, and a tick lasts at least eight cycles, so every expiry that came
before the last beat is caught by one of the two conditions whatever the
other queued expiries of the slice.

Core reset at the AXI4-Lite slave
---------------------------------

The ``clk_axil`` copy of the core reset comes from a synchronizer whose
flops are cleared asynchronously, so it rises as soon as ``rst_core_n``
falls. The slave used it as data into separate flops (the three readies,
the state and the response flops). A fall close to a ``clk_axil`` edge could
reach some of them before the edge and others after it, so that a write
was taken by W and not by AW, or answered before its W. Zero-delay
simulation never shows this, and the sign-off has no reset-domain check.

The slave now takes the synchronizer's copy into one flop
(``core_rst_seen``) before any flop uses it, and both write readies come
from one flop (``write_ready``). The port therefore refuses new transfers
from the second ``clk_axil`` edge after the one that samples the reset, one
edge later than before, and the interface specification says so. A
response raised at the edge that first samples the reset is now OKAY when
the core acknowledged the access before the reset reached it.

The other asynchronously asserted resets that reach more than one flop as
data were read, and left as they are:

* The ``clk_core`` copy (``core_rst_sync``) feeds the first stage of the
  hub's reset pipeline and of each slice's. A fall near an edge can start
  one slice's reset a cycle before another's. The release is synchronous,
  so all leave reset in the same cycle, and every flop behind the pipelines
  is reset for the whole pulse, so no state outlives the split. Adding a
  flop there would delay the core's release by one cycle, which the
  interface specification fixes.
* The ``clk_axil`` reset (``axil_rst``) is the slave's synchronous reset.
  A split lasts one edge, after which every flop of the slave is reset, and
  the master is in reset too. The one-cycle request to the core that a split
  could leave is also possible without a split, when the reset falls just
  after the edge.

The core logic and the slices are unchanged by this fix.

Tests
-----

Both tests were added to existing runs of the testbench, which keeps its
twelve runs.

* ``timers`` gains a sweep of 82 SDUs whose timer runs out 0 to 4 cycles
  before the last beat is taken (lengths 2 to 6, 9 and 66), each read by
  leg A or reported delivered by both legs in the cycle after its handle,
  and a 6-beat SDU behind eight one-beat SDUs of the same slice expiring at
  the same tick. The reference model no longer lets such an SDU be released
  late. On the RTL of commit ``01d3ac2`` the run fails:

  .. code-block:: text

     BENCH FAIL cycle 2245: leg A beat of kind 1 for handle 300 where an error beat was due
     BENCH FAIL cycle 2314: SDU 24 (handle 301) returned with cause 0; allowed: expired (timer 1, ...)

  With the fix it passes (``162 SDUs released as expired, 82 of them read or
  reported in the cycle after the handle``). A wider sweep outside the
  testbench (the tick from 4 cycles after to 24 cycles before the last
  beat, lengths 2 to 10, 66 and 130, queued expiries of 3 to 6 beats, on
  six and eight slices) found no failing case with the fix. On the old RTL
  it also failed 3- and 4-beat SDUs when other expiries were queued.
* ``axil`` gains a write offered with ``rst_core_n`` falling 10 ps before
  the ``clk_axil`` edge that first sees it, then a second write after the
  first is answered. It checks that every B follows its W, that both writes
  are answered once, that the port refuses from the new edge, and the
  registers' values afterwards. Zero-delay simulation cannot show the
  split, so a probe (``tb/pdcp_axil_skew_probe.sv``) is bound into the
  slave. It keeps a copy of ``core_down`` 20 ps late and fails when the
  slave's decisions at an edge (``take_write``, ``take_read``, the
  response in WAIT and the step out of DRAIN) differ with the late copy.
  On the old RTL:

  .. code-block:: text

     BENCH FAIL cycle 7664: AXI4-Lite slave flops 20 ps apart disagree at the clk_axil edge at 7296.604 ns: take_write 0, 1 with core_down late

  The probe is left out of builds that define ``FUNCTIONAL``, as the
  sign-off command's bench, gate-level and mutant builds do, because its
  design check refuses a bench that reaches inside the design. It runs in
  ``make sim`` (and so in CI, which now runs it) and in the four-state
  runs. Two bench checks moved to the new refusal edge: the per-cycle check
  that no access is taken during a core reset, and the SLVERR check of a
  response raised after the reset.

The whole testbench passes on the fixed RTL: ``make sim`` on the tree of
commit ``95a7877`` passed all twelve runs, in 107 s of runs beside two
layout runs (``timers`` 14.7 s, ``fill`` 41.4 s).

Layout
------

Both levels were laid out again from the RTL of commit ``95a7877`` on eight
threads, slice runs 13 to 18 and top runs 62 to 74. The first runs met timing at the top but not the sign-off's
electrical check at the slice, and the mends to the flow each changed the
slice's views and so the whole top. Setup and hold are the sign-off
command's (``--only slack,electrical``), in ps.

=====  =====  ==================================================  ===============  ===============  ========================================
slice  top    change                                              slice            top              result
=====  =====  ==================================================  ===============  ===============  ========================================
13     62     the RTL of release 1.3, flow as for release 1.2     +18.2, -2.1      +12.6, +13.0     slice: three ports without a buffer,
                                                                                                     hold missed at ``scan_in[1]``
14     63     each input keeps its port buffer; the hold          +7.3, +10.4      not routed       slice: ``tick_advance`` without a
              take-back weighs the buffer's delay and keeps a                                        buffer; top: a short on M7 in the ECO
              port's last buffer
14     64     the ECO takes out detour buffers                    as above         +48.4, +9.4      slice still fails as above
15     65     every input without a buffer gets one; the ECO      +23.8, +10.3     -33.5, +4.7      top: ``scan_in[13]`` to slice 3
              leaves kept loads and nets alone                                                       missed setup, one slew miss
15     66     setup repaired again after the ECO's splits         as above         -32.6, +3.4      as run 65
16     67     the scan inputs left to their hold buffers          +30.0, +10.3     +20.0, +10.5     both pass; slice outline 23,130 um2,
                                                                                                     block 178,263 um2, over their limits
17     68     release 1.2's outlines kept: slice target 63.7%,    +22.2, +9.9      +41.6, +5.3      top: the slew limit missed at one pin
              hub density 32.5%
17     69     the slave's reset flop held beside its              as above         +15.4, +10.9     both pass; flat timing fails (below)
              synchronizer
17     70     a late gated tree loses two stages; the core        as above         +19.5, +10.9     both pass; flat timing passes (below)
              clock's port inputs repaired 18 ps tighter                           (flow gate)
17     71     as run 70, the inputs 25 ps tighter                 as above         +15.1, +10.9     flat hold +2.2 ps; run 70 kept
                                                                                   (flow gate)
17     72     as run 70                                           as above         +19.5, +10.9     the same figures as run 70
18     73     the slice's core out to its die's sides and to one  +27.2, +10.1     +14.0, +13.4     both pass, slice starts at 63.0%;
              row from its north and south edges, at 63%                                             flat skew 120.6 ps (limit 120)
18     74     the middle column's strays with clock figures of    as above         +19.3, +10.1     both pass; flat timing passes (below)
              their own
=====  =====  ==================================================  ===============  ===============  ========================================

The short of top run 63 came from a repair buffer placed near the south
edge of the die, about 115 um south of both its driver and its load, so
that its two wires ran down and back up the same channel. Rerouted in the
ECO, they shared the last free M7 track there (``more nets than tracks``),
and the final extraction stopped (RCX-0577). The ECO now takes out, before
its repairs, every buffer whose two wires run more than 150 um further than
the straight line from its driver to its load (ten in run 64, two in run
67).

In top runs 65 and 66 the scan input of slice 3's chain 1 was reached over
a chain of ten buffers, most of drive 2 to 4, from the top's port, and
missed setup at the slow corner by 33 ps. The slice's setup at that pin was
55 ps in both. Without a port buffer of its own at the scan inputs (slice
run 16) the top met setup by 20.0 ps. The cause of the top's weaker chain
in runs 65 and 66 was not traced further.

The release run rebuilt slice run 16 and top run 67 from commit
``3768937`` byte for byte, and failed the slice's outline goal (record
signoff-levels): the floorplan sizes the slice from its synthesized area at
a 63% target, and the expiry fix adds about 1,700 cells. The floorplan's
targets were then set to give release 1.2's outlines again (slice runs 17,
top runs 68 and 69).

In top run 68 the ECO's split of the wire from the synchronizer of the core
reset's ``clk_axil`` copy to the slave's new reset flop found the south
channel full at its midpoint, and its buffer was legalized 98 um away. The
synchronizer's drive-1 flop then drove 194 um, and its load's slew was
336.7 ps against the limit of 320 ps. Top run 69 holds the slave's reset
flop in the reset entry region beside the synchronizer, so that the long
run to the slave starts at a flop that the repair can size.

``make flat-timing`` on the sign-off's netlists and parasitics of slice run
17 and top run 69 fails, where run 67 with slice run 16 had passed:

======================================  =================  =================
figure (slow corner unless named)       runs 16 and 67     runs 17 and 69
======================================  =================  =================
core clock insertion, latest sink       581.9 ps           650.8 ps (limit 650)
core clock skew                         118.4 ps           137.9 ps (limit 120)
flat setup                              +19.6 ps           +12.9 ps
flat hold, fast corner                  +7.1 ps            -6.6 ps
hub-to-slice mean offset                14.0 ps            19.9 ps
======================================  =================  =================

The latest sink is ``u_ingress.stage_desc[31]`` in the hub, and the hold
miss is at ``pdcp_desc[6]`` into ``u_ingress.desc_port[6]``.

The arrivals of run 69's flat timing, read per module, put the latest
sinks behind one clock gate, ``u_ingress.u_stage_gate`` (179 sinks came
later than 630 ps, and the 60 latest, which were listed, were all its
registers). Its 216
stage registers stand over the hub's whole height (45 to 232 um), and the
tree builder gave its gate a root buffer of drive 3 with a single load and
four more levels, two levels deeper than the trees of the hub's taps, all
behind the gates buffer. The trunk's delay buffers can only bring a group
later, so the group stayed 51 ps late at placement (594.0 ps against the
slices' 542.6) and 85 ps late once routed. A trial on run 69's tree
database, at placement estimates, took 18.5 ps off its registers by taking
out the root buffer, and 48 ps with the gate moved ahead of the gates buffer as well. The trunk
script now does both for a gate that comes more than ``CLOCK_LATE_GATE``
(20 ps) late at placement; in run 70 only this gate did, and its mean fell
to 536.1 ps.

The hold miss comes from the clock's mean arrival, by which the port
budgets count. The top's own sign-off takes the mean over the hub's
registers alone, the flat timing over the slices' registers too, which
come earlier at the fast corner: the reference arrival of ``pdcp_desc[6]``
was 384.0 ps in the top's sign-off and 366.4 ps flat, 17.6 ps apart. The
ECO now repairs the hold of the PDCP and leg inputs against a minimum
input delay of -18 ps, and reads them as the constraints give them before
it times its result. With -25 ps (run 71) the worst flat hold fell to
+2.2 ps at ``pdcp_free_ready``, whose paths also bind setup, so run 70's
value was kept; run 72 rebuilt run 70 with the comments changed.

``make flat-timing`` on the sign-off's netlists and parasitics of slice run
17 and top run 72 passes:

======================================  =================  =================
figure (slow corner unless named)       runs 17 and 69     runs 17 and 72
======================================  =================  =================
core clock insertion, latest sink       650.8 ps           618.0 ps
core clock insertion, earliest sink     512.8 ps           527.7 ps
core clock skew                         137.9 ps           90.3 ps
core clock skew, fast corner            83.2 ps            79.2 ps
flat setup                              +12.9 ps           +27.3 ps
flat hold, fast corner                  -6.6 ps            +2.9 ps
hub-to-slice mean offset                19.9 ps            13.4 ps
======================================  =================  =================

The worst flat hold is now at ``legb_ack[12]`` into
``u_leg_b.ack_port[12]``, and the worst flat setup at ``pdcp_free_ready``.

Shift-mode constraints
----------------------

CI's flow gate found one endpoint without a clocked path in shift mode:
``u_axil.core_rst_seen``, the slave's new reset flop. In test modes the
synchronizer passes the pin straight through, so that flop's data comes
from ``rst_core_n`` alone, which the constraints bound by a maximum delay
but give no clock. In shift mode the resets now start at a core clock edge
at the port with no delay of their own, so the bounds time them as before
(shift setup stays +309.8 ps) and the gate finds no unconstrained endpoint.
The sign-off's own check had passed the flop, as bounded by the maximum
delay.

Start utilization
-----------------

The requirements start the slice at 63% utilization. With the outline limit
of 22,850 um2 held, the floorplan's target of 63.7% started slice run 17 at
63.6% (6,092 um2 of cells with their scan flops and 8,227 um2 of SRAM over
22,500 um2 of core), and the placer brought it to 65.4%. ``make targets``
failed that item, and CI's floorplan check, which holds the placed slice to
61 to 65%, failed it too; the miss was listed in ``signoff/pending`` under a
key of the floorplan check's own.

The core stood 0.54 um in from each of the die's edges, and those margins
took 340 um2. In slice run 18 the core reaches the die's west and east
edges, where the top's rows stop 6 um away (its row halo), and stops one row
(0.27 um) short of the north and south edges, since the outer rows' rails are
centred on the core's edge and would otherwise reach 9 nm past the die. The
floorplan script's target is 63% again; it rounds the die's width up to its
0.432-um grid and the channels down to the site, so the die stays 204.336 x
111.78 um and the top's floorplan is unchanged. The core grows to 22,730
um2: ``make targets`` reads a start of 63.0% (PASS), and the slice places
at 64.8%, within the floorplan check's band. The pending row went. The
slice's sign-off (``--only placement,electrical,slack``) passed with setup
+27.2 ps and hold +10.1 ps.

Flat skew of top run 73
-----------------------

Top run 73, the unchanged top flow on slice run 18, passed its own sign-off
(setup +14.0 ps, hold +13.4 ps), but ``make flat-timing`` failed the core
clock's skew: 120.6 ps against 120, from 445.0 ps at
``g_column[0].u_west_b/out_bus[142]`` to 565.6 ps at
``u_ingress.stage_desc[33]``. Read per tap group on the top's sign-off
netlist and SPEF (mean of each register's early and late arrival, slow
corner):

==============================  =========  =================  =================
group                           registers  top run 72 (ps)    top run 73 (ps)
==============================  =========  =================  =================
hub registers                   3,379      587.7              547.0
middle column, north strays     200, 225   563.3 (530 - 589)  474.4 (441 - 504)
middle column, south strays     215        538.0              488.0
other strays (four groups)      93 - 291   559 - 576          509 - 523
==============================  =========  =================  =================

The trunk script balances each group at placement by its estimate plus a
figure for what routing adds (``CLOCK_ROUTE_LATENESS``); only the figures'
differences count. Each taken against its own estimate and then against
the hub's registers, the middle column's north strays came 9 ps (run 72)
and 48 ps (run 73) early, and its south strays 34 and 38 ps, where the
strays' common figure from top run 60 has them 12 ps late. The whole tree
also came 41 ps earlier in run 73 than in run 72, the slices with it. Top
run 74 gives the two groups figures of their own, the hub registers' 28
less the two runs' mean: 0 ps (north) and -8 ps (south). The other four
stray groups came between 4 ps late and 21 ps early in the same terms;
their common figure was left as it is.

``make flat-timing`` on the sign-off's netlists and parasitics of slice run
18 and top run 74 (``--only slack,electrical`` runs) passes:

======================================  =================  =================
figure (slow corner unless named)       runs 17 and 72     runs 18 and 74
======================================  =================  =================
core clock insertion, latest sink       618.0 ps           579.8 ps
core clock insertion, earliest sink     527.7 ps           501.2 ps
core clock skew                         90.3 ps            78.6 ps
flat setup                              +27.3 ps           +30.3 ps
flat hold, fast corner                  +2.9 ps            +10.0 ps
hub-to-slice mean offset                13.4 ps            9.0 to 18.3 ps
======================================  =================  =================

The worst flat setup is at ``legb_ack[5]`` into ``u_leg_b.ack_port[5]``,
and the worst flat hold at ``u_free.captured_handle[3]`` into the scan input
of ``u_leg_a.queue_0[0]``.

What was not checked
--------------------

* The fixes were simulated at zero delay only. The probe models unequal
  arrival at the slave's flops by a late copy of one signal; no gate-delay
  simulation of the slave was run.
* The DRC windows of the new layouts: a release run's draw holds about a
  fifth of each level's windows (record signoff-levels).
