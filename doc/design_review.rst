Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second round of cases
came from the same kind of reading later. Each row gives the failing case as
found, its severity, the fix now in the specification or the reason for none,
and the test or run that covers it. Test names are the testbench's runs
(``+test=NAME`` in ``tb/runs.txt``); run names are records in ``runs/``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A timer of 100 ticks. SDU 1 takes entry 7 at tick 0 (row 36) and is
       freed at tick 10. Entry 7 is reused at tick 64 with expiry 164, row 36
       again. At tick 100 the scan drops bit 7 as stale, so SDU 2 never
       expires. A serial retire before the write-back also loses every timer
       of 64 ticks or more.
     - high
     - All 256 bits of the row are decided at once after the scan read:
       retire if live and due now, keep if live and due in this row on a
       later lap, clear otherwise.
     - pipeline model; ``timers`` (64, 100 and 1,000 ticks, reused entry)
   * - 2
     - A timer of 64 ticks and an allocation to the row under scan in the
       same frame. The scan's older copy, written back at phase 3, loses the
       allocation's bit written at phase 2.
     - high
     - Allocations to the scanned row since its read are ORed into the
       write-back.
     - pipeline model; ``timers``
   * - 3
     - Leg A delivered 0x123, leg B is pending and the timer expires. The
       handle returns and is reissued, then B's late drop clears the new
       SDU's pending bit and B's old token reads another SDU's chunk.
     - high
     - An expiry owes a notice to each pending leg, and the handle returns
       only after those legs report. The link word names its owning entry,
       and a foreign token ends the burst with an error beat. A core reset
       voids every handle.
     - message model; ``events`` (expiry with a pending leg, stale token)
   * - 4
     - 20 SDUs of 24 chunks expire in one slice at one tick. The walk needs
       about 1,900 cycles, but the handles return at once, a new SDU
       overwrites a waiting descriptor, and the walk frees the live SDU's
       chunks.
     - high
     - A handle returns only after its walk, and chunks are credited to the
       hub as they are freed.
     - ``storm`` (expiry storm with ingress running)
   * - 5
     - Token ``{chunk c, beat 3}`` arrives after leg A's link slot. The next
       chunk is known four cycles late, which costs about 3 cycles a burst.
     - high
     - Every chunk command reaches the slice at the leg's link slot, and a
       start at beat ``b`` follows ``b`` cycles later.
     - ``latency`` (every start beat, no gap, latency figures)
   * - 6
     - A bearer served by leg A alone never gets leg B's report, so each SDU
       waits for its timer and the 2,048 chunks fill in 7.8 us.
     - high
     - Duplication enable and primary leg per bearer. Only the serving leg's
       pending bit is set and no notice is owed.
     - ``events`` (duplication off, primary A and B)
   * - 7
     - Both legs deliver 0x045 in one cycle. Each is owed a notice while the
       entry is freed, and the notices leave after reuse. A leg streaming
       bursts back to back leaves a notice waiting.
     - medium
     - A leg's report clears its own owed notice, allocation and release
       clear both, and notices have their own output on each leg.
     - ``events`` (both legs in one cycle); ``workload``
   * - 8
     - Every chunk starts in bank 0 at global phase 0, so each SDU and each
       burst waits 0 to 3 cycles. The workload reaches 0.95 to 0.97 beats a
       cycle.
     - medium
     - Slice frames are staggered by slice number, each SDU starts on a
       slice at phase 0, and the header beat comes from the slot before
       bank 0.
     - ``workload`` figures
   * - 9
     - A request queued behind a 95-beat burst reads about 105 cycles of
       latency against a limit of 14.
     - medium
     - Latency counts from the acceptance of a request that finds its leg
       idle with credits held. Queue time is reported apart.
     - ``latency``
   * - 10
     - East slice with the spine on M4 and SLVT repeaters: 452 ps of path,
       120 ps of hub-to-slice skew and 30 ps of clock OCV make 602 ps
       against the top's 550 ps.
     - high
     - Slice inputs arrive by 0.65 ns and outputs leave by 0.25 ns. Hub to
       slice skew is held to 60 ps.
     - flat timing across both levels on the routed top (top run 57,
       record flat-timing): the slice budget holds at all six places,
       worst +60.0 ps setup and +14.0 ps hold, hub-to-slice offset
       20.8 ps
   * - 11
     - 290 signals against about 328 usable M4 and M6 tracks in the spine,
       88% before repeater and pin vias.
     - medium
     - Each leg's commands, reports and polls move to its own side channel,
       so the spine carries about 215 signals.
     - top global-route congestion report of top run 57: no gcell edge
       short of tracks, 102 M7 edges over their adjusted capacity with
       free tracks left, the tightest gcell (in the spine at column 2) at
       107% of what detailed routing can fill, and no violation after
       detailed routing
   * - 12
     - 939 SRAM inputs a slice, each about 30 ps short of hold at FF, need
       1,900 to 4,700 hold cells a slice that the estimate left out.
     - medium
     - About 2,500 hold cells a slice are budgeted, and the slice count is
       checked again against the placed cell count.
     - placed cell count per level (``runs/``)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - PDCP starts a 1,500-byte SDU, pauses after 4 beats, and a leg reads
       the whole SDU. The slice follows a stale link left by an earlier SDU
       and sends old payload as good data. An expiry during the pause frees
       other SDUs' chunks through the same stale link.
     - high
     - An entry is filling until its last beat is written. The handle is
       issued only then, and an expiry during filling is held until the
       fill ends.
     - ``timers`` (expiry while filling); message model
   * - 14
     - 100 single-chunk SDUs of one slice expire at one tick and are
       retired one a cycle. Entry 99 is released by its reports first,
       reissued by cycle 40, and discarded by its stale queued expiry at
       cycle 99.
     - high
     - A queued expiry is cancelled in the cycle in which the entry's
       release starts, whatever the cause, and at allocation.
     - ``storm`` (releases while expiries are queued; it cannot reuse the
       entry before the queue drains, so the reuse rests on the pipeline
       model)
   * - 15
     - A leg with a 64-beat buffer requests 563 data beats. The hub waits
       for 564 credits that the leg can never grant, and the read port
       hangs.
     - high
     - Credits are reserved per chunk command, and a burst pauses for whole
       frames when they run out. Credits are 0 after a core reset.
     - ``limits`` (5-beat buffer, long burst)
   * - 16
     - A read address is accepted on ``clk_axil`` and a core reset clears
       the request before the answer returns. RVALID never comes and the
       master hangs.
     - high
     - The outstanding access is kept on the ``clk_axil`` side and answered
       with SLVERR. An interrupted write has no lasting effect, because the
       core reset restores every register.
     - ``axil`` (core reset in each cycle of a write and a read)
   * - 17
     - The top's IR-drop check sees eight slices and no power figure for
       them, so the top can meet 1.5% with its own 32,000 cells while the
       real grid carries 276 mW of SRAM power alone.
     - medium
     - The top's sign-off counts each slice with the power of its own
       routed run under the workload (71.8 mW), SRAMs included.
     - top sign-off ``ir``: 0.81% and 0.86% on VDD and VSS against 1.5% (release run of top run 57), with
       each slice's 71.8 mW
   * - 18
     - A one-tick timer. The wheel advances to ``T+1`` while the allocation
       is on its way, so the row is scanned before its bit is written, and
       the SDU expires only at ``T+1025``.
     - medium
     - An allocation whose expiry tick the scan has already reached, or is
       scanning in that frame, is queued for expiry at once.
     - ``timers`` (one-tick timer); pipeline model

Protocol models
---------------

The protocol models (see the Models chapter) found these cases before the
slice's state RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - Leg A holds back a head read of SDU X for want of credits and then
       reports X dropped. X is released and its entry reissued for SDU Y, and
       the waiting read returns Y's header and data as X's.
     - high
     - A leg reports an SDU only after its own bursts of it have ended. The
       interface specification states the rule, the testbench's legs keep
       it, and the message model checks it.
     - message model; no hardware check (the rule is the leg's)
   * - 20
     - A token kept from an entry's previous SDU names a chunk that is now
       free, or that another SDU is filling. The owner field still names the
       entry, so old or foreign payload leaves as good data.
     - high
     - A linked bit per chunk, set by the link write and cleared by the free
       walk, joins the ownership check.
     - message model; ``events`` (stale token)
   * - 21
     - A single-leg SDU's report reaches the entry in the cycle in which the
       scan marks it for expiry. If the mark wins, the queued expiry outlives
       the release and discards the entry's next SDU.
     - high
     - A release or an allocation clears the queued bit and overrides a mark
       made in the same cycle.
     - pipeline model
   * - 22
     - A one-tick timer whose tick reaches the slice at phase 2 starts its
       release 5 cycles after the tick, so a bound of 4 cycles is not met.
     - low
     - The interface specification allows 32 + K cycles, K being the other
       expiries of the slice at that tick.
     - pipeline model; ``timers``

Routing the top
---------------

The first global routes of the top changed the bus plan, and the changed
plan was read against the same cases. These rows come from the router's own
reports, worked through the floorplan's corridors.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 23
     - The OR of the six slices' westbound buses is one tree. Every slice's
       170 leg A and 157 leg B outputs then run west on wires of their own,
       and 1,333 nets must cross the east edge of column 0 against 1,271
       horizontal tracks in the three corridors.
     - high
     - The RTL merges the buses column by column in kept
       ``pdcp_bus_merge`` instances, and the placement script holds them in
       the leg's side channel.
     - ``top-routing`` runs 10 and 11
   * - 24
     - Repair buffers and rebuilt merge gates join no region and stand in
       the 6-um gaps between slices, which draws 1,663 nets into one gap.
     - high
     - The rows in the gaps are cut, and the top's repair neither rebuilds
       nor copies gates.
     - ``top-routing`` runs 12 and 13
   * - 25
     - Port buffers join no region, and the placer keeps them out of the
       hub's strip. Each ``pdcp_data`` bit then crosses the strip's edge
       twice, and the spine overflows at the hub.
     - high
     - Buffers between the hub's own cells and the hub's ports join the
       hub's group before every legalization.
     - ``top-routing`` run 15
   * - 26
     - Leg B's pins reach 225 um east along the north edge, so 212 port nets
       cross the hub strip's edge beside the buses.
     - medium
     - Leg B's pins stand on the north edge of the hub strip.
     - ``top-routing`` run 15
   * - 27
     - The leg buses leave the spine for the side channels, and a command
       from the hub to the east column now runs about 830 um with two
       climbs. The placement estimate gives 1.41 ns for it against 0.65 ns.
     - high
     - Routed and extracted, the path missed by 222 ps (top run 19). Each
       leg bus now has a station each way in every column, which takes the
       two spare cycles of the read latency (14 cycles against 14).
     - ``top-routing`` runs 16, 19 and 23 to 25; bench ``latency``;
       ``signoff-levels``
   * - 28
     - Before global routing the platform prices every signal wire at 32.3
       ohm/um, while the top's long buses run on M4 and M6 (20.3 and 11.9
       ohm/um). The estimate doubles their delay, and repair strings
       buffers along them that the routed top does not need.
     - medium
     - The top prices signal wires at the mean of M4 and M6 before global
       routing, in every stage.
     - ``top-routing`` runs 23 and 24
   * - 29
     - The tree builder keeps the hub's leaf buffers out of the hub's
       region, so that they stand east of the strip, up to 94 um from their
       registers. Routed, the leaves reach 87.8 ps of slew against 60 ps,
       and the port registers spread by 85 ps against 47.6 ps.
     - high
     - The trunk script moves each tree cell whose loads lie in one region
       to their middle and into the region's group, gives the port
       registers taps of their own, and holds the trunk in place.
     - ``top-routing`` runs 27 to 37; ``signoff-levels``
   * - 30
     - The supply stacks from the top's M5 straps and the slices' M6 pins to
       M9 have pads as wide as the M8 and M9 straps and V6 cuts 34 nm
       apart, which break the kit's M6 and M7 width and V6 spacing rules.
       Each slice is fed only where an M9 strap crosses its pins, and the
       drop reaches 4.87% against 1.5%.
     - high
     - The grid's connections have a cut pitch and at most six rows or
       columns, and a narrow M9 pair stands over each slice column's middle.
     - ``signoff-levels``
   * - 31
     - An M5 strap that crosses the stacked descriptor and link SRAMs' pin
       edge gets a via on each M4 supply bar, 35 nm from the end of the
       signal wire that leaves the pin beside it (M4.S.2 asks 40 nm). The
       slice's own deck run did not sample those windows; the top's found
       four markers inside two slices.
     - medium
     - The slice's ECO removes every M4-M5 supply via within 0.2 um of an
       SRAM's pin edge; each supply bar keeps the vias of its other straps.
     - ``signoff-levels`` (both levels' ``drc``)
   * - 32
     - The top's ECO repairs hold on the layout tool's extraction, which
       reads long wires up to a fifth heavier than the sign-off's: the ECO
       met its 15-ps margin and the sign-off read -3.0 ps (top run 39).
     - high
     - The top's ECO times on the open extraction that the sign-off uses,
       splits slow wires in pieces of at most 100 um, and repeats the split
       on the routed result.
     - ``top-routing`` runs 41 to 45; ``signoff-levels``
   * - 33
     - The tree builder hangs the few registers by the spine below a
       buffer in a side channel, 90 ps after the rest of their group, and
       ``clk_axil``'s entry registers come 130 ps early: the flat clock's
       insertion reaches 687 ps and its skew 161 ps (limits 650 and 120).
     - high
     - Registers within 20 um of the spine get a tap of their own, and the
       entry registers' lateness figure falls by 130 ps.
     - ``top-routing`` run 45; ``flat-timing``
   * - 34
     - Each slice's reset pipeline has its first top stage beside the
       synchronizers at the southeast corner and its second beside the
       slice's reset pin, one hop of up to 650 um to the west column in a
       cycle: it missed setup by 73.7 ps (top run 47).
     - high
     - The pipeline stages stand evenly along the way from the corner, up
       the east end and west along the spine.
     - ``top-routing`` run 48; ``signoff-levels``
   * - 35
     - A scan input's path into a slice ends at the slice's setup arc on
       ``scan_in``, which the slice's timing view keeps in the func mode and
       which grows with the pin's slew. Left to the repair, the 570-um wire
       from the scan ports at the southeast corner to the west column
       carried idle buffers and drive-2 buffers on long wires, and missed
       setup by up to 48.7 ps (top run 49).
     - medium
     - The ECO takes idle buffers off paths short of setup, gives their
       long wires the slew split's chain of buffers and drives block inputs
       on them from a strong buffer beside the pin.
     - ``top-routing`` runs 50 to 53
   * - 36
     - Each column's bus stations in the north and south channels hang on
       one clock tree from the spine, and the north ones come up to 90 ps
       after the south ones: the latest reaches 653 to 661 ps against the
       650-ps insertion limit.
     - medium
     - The stations of each column and side channel get a tap of their own
       in that channel, fed from the spine by a climb of trunk buffers on
       the trunk's layers, so that each tree spans one channel. The tree
       from a tap at the spine had climbed through a weak buffer and a
       163-um wire along the channel. The latest sink came down from 653.3
       to 626.0 ps (skew 114.9 ps).
     - ``top-routing`` runs 54 to 61; ``flat-timing``

Hand-off views
--------------

The views check compares the top's hand-off views, loaded in a fresh timing
session, with the sign-off's timing of the same layout. This row comes from
its miss at release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 37
     - The stand-alone SDC resolves the port budgets from the register that
       the working constraints' helper finds nearest the mean clock
       arrival. The layout tool's timer ranked another register first than
       the sign-off's timer, 3.1 ps later at its late arrival, and the views
       check read the top's setup 3.05 ps below the sign-off (tolerance 2
       ps). The hand-off SPEF also named ``/`` as its divider, which the
       flat netlist's instance names hold, so that an OpenSTA-based timer
       left over a thousand of the top's nets without parasitics.
     - medium
     - The generator runs in the timer that the sign-off runs, and the
       hand-off SPEF divides with ``|``, as the sign-off's does.
     - ``views``

ECO 1
-----

The notice counters and the revision field were worked through against the
released layout and RTL before the ECO stage was written. These cases came
from that reading and from the stage's first runs. Since release 1.3 the
counters are part of the RTL and the ECO is no longer built: the runs named
``eco1`` and ``make equiv-eco1`` below ran at commit ``5220999``, and the
``registers`` run and the top's proof against the RTL now cover rows 40
and 41.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 38
     - Leg B's ``notice_valid`` flop stands by the north edge, about 200 um
       from the register block. With the new gates hung on its output wire,
       the counter's enable came 553 ps late in slew and setup read -646.5
       ps at the slow corner.
     - high
     - A buffer beside each released register that the new cells read, on
       a net of its own that the repair may buffer, then repair of the new
       paths only: +9.1 ps.
     - ``eco1``
   * - 39
     - Synthesis builds the whole read multiplexer again for the new
       addresses, so its version cannot be taken without removing released
       cells.
     - medium
     - The read term is ORed into the next value of ``access_rdata``, which
       the released multiplexer leaves 0 at 0x030, 0x034 and in
       ``ID[15:8]``; the equivalence check proves the result equal to the
       patched RTL.
     - ``eco1``, ``make equiv-eco1``
   * - 40
     - A notice on both legs in one cycle. A counter wired to the other leg
       passes a bench in which the legs always get their notices in pairs.
     - medium
     - The ``registers`` run sends traffic that gives both legs a notice in
       one cycle and leg B more notices than leg A, and checks both counters.
     - ``registers``, ``eco1-function``
   * - 41
     - A counter wraps after 2^32 notices, which no simulation reaches.
     - low
     - None in the bench. The counter is a plain 32-bit sum in the RTL, and
       the netlist is proved equal to it.
     - ``make equiv-eco1``
   * - 42
     - The released ECO stage times both modes in one session at the
       function's period and reads the reset's test-mode bound through the
       synchronizers at about -350 ps, which the sign-off does not time.
     - medium
     - The new stage times each mode alone, as the sign-off does, keeps
       every released cell and net, and shows that no new cell lies on a
       path from the reset ports.
     - ``eco1``

Release 1.3
-----------

Two faults of release 1.2, found after its release. Record release-1.3
gives their causes and runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 43
     - An SDU whose timer runs out before its last beat is taken goes live
       at the slice's next phase 0 and is released a few cycles later, so a
       read or a report taken in the cycle after its handle reaches it first.
       The SDU is served and freed as delivered.
     - high
     - The release starts in the cycle in which the entry goes live when
       its expiry is queued or the tick counter stands at its expiry.
     - ``timers`` (expiry on issue sweep)
   * - 44
     - The AXI4-Lite slave uses the core reset's asynchronously asserted
       ``clk_axil`` copy as data in several flops, so a reset near an edge
       splits them: W taken without AW, or B before W.
     - high
     - The copy is taken into one flop first, and both write readies come
       from one flop; the refusal starts one edge later.
     - ``axil`` (reset 10 ps before the edge, skew probe)
