Interface
=========

weta-PDCP stores each uplink SDU from the PDCP transmitter once and serves it to
two RLC legs, A and B. You write an SDU into the block as a stream of 128-bit
beats and get back an 11-bit handle. You pass the handle to the legs, which read
the SDU in bursts and report delivery or drop. The block releases the SDU when
every serving leg has reported, or when its bearer's discard timer expires, and
then returns the handle on the free port.

Everything on this page is seen at the ports of ``pdcp_top``. All ports are
sampled and driven on the rising edge of their clock. Every output is driven
straight from a flip-flop. Unless a section says otherwise, "cycle" means a
``clk_core`` cycle.

Sizes
-----

=========================  ==========================================  ===============
item                       value                                       parameter
=========================  ==========================================  ===============
slices                     6 (5 to 8 accepted)                         ``NUM_SLICES``
entries (SDUs) per slice   256
chunks per slice           256 of 64 bytes (4 beats)
beat                       128 bits, 16 bytes
SDU length                 1 to 9,000 bytes (at most 563 beats)
bearers                    32
discard timer              0 (none) or 1 to 1,023 ticks
scan chains                ``4 * NUM_SLICES + 4`` (28 for 6 slices)    ``SCAN_CHAINS``
=========================  ==========================================  ===============

Handles are ``{slice[2:0], entry[7:0]}``. A handle whose slice field is
``NUM_SLICES`` or more is never issued.

Clocks and resets
-----------------

==============  =====  ==========================================================
port            dir    description
==============  =====  ==========================================================
``clk_core``    in     core clock, 1.05 GHz (0.9524 ns)
``clk_axil``    in     AXI4-Lite clock, ``clk_core`` divided by 2 outside the block; every rising edge of ``clk_axil`` coincides with a rising edge of ``clk_core``
``rst_core_n``  in     core reset, active low, asserted asynchronously
``rst_axil_n``  in     AXI4-Lite reset, active low, asserted asynchronously
==============  =====  ==========================================================

The two clocks are synchronous and are timed together. Each reset is
synchronized inside the block, so it may be asserted at any time and released
at any time.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` must be held low for at least 32 ``clk_core`` cycles, and
``rst_axil_n`` for at least 16 ``clk_axil`` cycles. A shorter pulse has an
undefined effect on the state behind it. The lengths cover the two-stage
synchronizer, the four-stage reset pipeline to every slice and the AXI4-Lite
handshake, with margin.

What each reset does
~~~~~~~~~~~~~~~~~~~~

The core logic leaves reset at most 8 cycles after the first ``clk_core`` edge
that samples ``rst_core_n`` high (2 synchronizer stages, 4 pipeline stages and
the port flops), in the same cycle in every slice. Before that, every ``*_ready`` output of the PDCP and leg
ports is low, and ``pdcp_handle_valid``, ``pdcp_free_valid``,
``legX_valid`` and ``legX_notice_valid`` are low.

Within 8 cycles of the first ``clk_core`` edge that samples ``rst_core_n``
low, every ready and valid output of the PDCP and leg ports is low. A core
reset, alone or with the AXI4-Lite reset:

* releases every SDU and voids every handle, including those that the legs
  hold. No handle is returned on the free port for them.
* returns every register to its reset value and clears every counter.
* clears the credits of both legs (see `Credits`_).
* makes the AXI4-Lite port refuse new transfers (``axil_awready``,
  ``axil_wready`` and ``axil_arready`` low) from the second ``clk_axil`` edge
  after the one that samples ``rst_core_n`` low, until the core leaves reset,
  and for at most 4 ``clk_axil`` cycles after that. The port takes the reset
  through one flop and the readies come from flops, so a transfer can still be
  taken at the edge that first samples the reset and at the next one, and it
  is then answered with SLVERR.
  An access that was accepted before the core reset and whose response is not
  raised by the edge that first samples the reset is answered with SLVERR. A
  write answered so has no lasting effect, because the core reset returns
  every register to its reset value.

An AXI4-Lite reset alone aborts the transaction in flight without a response,
drops its ready outputs and ``axil_bvalid``/``axil_rvalid`` within two
``clk_axil`` cycles, and leaves every core register, SDU and counter unchanged.
A write whose data had reached the core before the reset takes effect; one
whose data had not does not. The AXI4-Lite port accepts transfers again at most 4
``clk_axil`` cycles after the first edge that samples ``rst_axil_n`` high, if
the core is not in reset.

Frame
~~~~~

Each slice works in a 4-cycle frame. The frame count is 0 in the first cycle
in which the core logic is out of reset, which is the cycle before the readies
first rise, and counts up modulo 4. Slice ``s`` is
at phase ``(frame + s) mod 4``. The phase is not visible at the ports, but
read latency depends on it (see `Read latency`_).

PDCP ingress
------------

====================  ===  =========================================================
port                  dir  description
====================  ===  =========================================================
``pdcp_valid``        in   a beat is offered
``pdcp_ready``        out  the block takes the beat in this cycle if ``pdcp_valid`` is high
``pdcp_data[127:0]``  in   beat data, byte 0 in bits 7:0
``pdcp_desc[47:0]``   in   descriptor, read with the first beat of each SDU only
``pdcp_last``         in   last beat of the SDU
``pdcp_bytes[3:0]``   in   valid bytes in this beat, 1 to 15, or 0 for 16; below 16 only on the last beat
====================  ===  =========================================================

A beat is taken in a cycle in which ``pdcp_valid`` and ``pdcp_ready`` are both
high. The first beat after reset, and the first beat after a beat with
``pdcp_last`` high, starts a new SDU. Once ``pdcp_valid`` is high it must stay
high, with the same data, until the beat is taken. ``pdcp_ready`` does not
depend on ``pdcp_valid`` in the same cycle, except that it may go low in the
cycle after a beat is taken.

Descriptor
~~~~~~~~~~

==========  ======  ===============================================================
bits        name    use
==========  ======  ===============================================================
4:0         bearer  selects the bearer's configuration (`Registers`_)
18:5        length  SDU length in bytes, stored and returned, not checked
47:19       opaque  stored and returned unread
==========  ======  ===============================================================

The block takes the SDU's end from ``pdcp_last`` and its byte count from
``pdcp_bytes``, and never reads the length field.

When ingress stalls
~~~~~~~~~~~~~~~~~~~

``pdcp_ready`` is low in these cases, and nothing is lost:

* No slice that is at phase 0 in that cycle has a free entry and a free chunk
  (all slices full, or the free port back-pressured so that released handles
  are not yet returned). A new SDU then waits up to 3 cycles for a slice at
  phase 0 with room.
* Within an SDU, the SDU's slice has no free chunk for the next chunk. The SDU
  waits for its own slice, which frees chunks as other SDUs are released.
* Within an SDU, after a cycle in which PDCP offered no beat. The next beat
  must go to a given bank of the slice, so the block waits for that bank's
  slot, which takes at most 3 more cycles.

With ``pdcp_valid`` always high and room in every slice, ingress takes one
beat every cycle, across SDU boundaries too.

Handle return
~~~~~~~~~~~~~

============================  ===  ==========================================
port                          dir  description
============================  ===  ==========================================
``pdcp_handle_valid``         out  one-cycle pulse: a handle is issued
``pdcp_handle[10:0]``         out  the handle
============================  ===  ==========================================

Each SDU's handle is issued once, after its last beat has been written into
the slice, between 1 and 8 cycles after the cycle in which the last beat is
taken. Handles are issued in the order of the SDUs. Which slice at phase 0
and which free entry a new SDU takes is free. The port has no ready
signal. A leg may read an SDU and report on it from the cycle after its handle
is issued.

The discard timer starts when the first beat is taken. If the timer runs out
before the last beat is taken, the expiry waits until the SDU is complete and
then takes effect at once: the handle is still issued, and the SDU is released
as an expired one (see `Handle life`_).

Free port
~~~~~~~~~

===========================  ===  ===============================================
port                         dir  description
===========================  ===  ===============================================
``pdcp_free_valid``          out  a handle is returned
``pdcp_free_ready``          in   PDCP takes it in this cycle
``pdcp_free_handle[10:0]``   out  the handle
``pdcp_free_cause[1:0]``     out  0 delivered, 1 dropped, 2 expired
===========================  ===  ===============================================

A handle is returned exactly once for each SDU, after its storage has been
released and after every leg that was still pending for it has reported. Once
``pdcp_free_valid`` is high it stays high, with the same handle and cause, until
``pdcp_free_ready`` is high. A handle becomes allocatable again in the cycle
after it is taken on this port, so the block never issues a handle that PDCP
has not yet been given back. The cause is:

* 2 (expired) when the SDU's release was started by its discard timer,
* else 0 (delivered) when at least one leg reported it delivered,
* else 1 (dropped).

Each slice frees the storage of its released SDUs one at a time, at one chunk
a frame, and takes the next one by entry (handle bits 7:0), lowest first. When
the releases of one slice's SDUs start in the order of their entries, one at a
time and with no leg pending, their handles are therefore returned in that
order.

Read legs
---------

Each leg ``X`` (``a`` or ``b``) has the same ports.

Read requests
~~~~~~~~~~~~~

=========================  ===  =====================================================
port                       dir  description
=========================  ===  =====================================================
``legX_req_valid``         in   a request is offered
``legX_req_ready``         out  the block takes the request in this cycle if valid
``legX_req[31:0]``         in   the request
=========================  ===  =====================================================

==========  =========  ========================================================
bits        name       meaning
==========  =========  ========================================================
31:21       handle     the SDU
20          head       1: start at the SDU's first byte, with a header beat
19:12       chunk      continuation token's chunk (ignored when head is 1)
11:10       beat       continuation token's beat (ignored when head is 1)
9:0         beats      data beats wanted, 1 to 1,023; 0 is allowed with head
==========  =========  ========================================================

The block holds up to two requests per leg, and serves them in order, one burst
at a time. The burst being sent keeps its place until its last beat is on
``legX_valid``, so while it is sent the block takes one more request.
``legX_req_ready`` is low when both places are full and during a core reset.
Once both are full, it rises in the cycle after the last beat of the burst
being sent.

Data stream
~~~~~~~~~~~

=========================  ===  =========================================================
port                       dir  description
=========================  ===  =========================================================
``legX_valid``             out  a beat is delivered
``legX_data[127:0]``       out  beat data
``legX_kind[1:0]``         out  0 data, 1 header, 2 error
``legX_last``              out  last beat of the burst
``legX_end``               out  last beat of the SDU
``legX_bytes[3:0]``        out  valid bytes, 1 to 15, or 0 for 16
``legX_token[9:0]``        out  with ``legX_last``: ``{chunk[7:0], beat[1:0]}`` of the next beat to read. On a beat with ``legX_end`` high the token has no meaning.
``legX_credit``            in   one-cycle pulse: the leg grants one more beat of buffer
=========================  ===  =========================================================

A burst with head set begins with one header beat. Its data holds the
descriptor in bits 47:0 and the handle in bits 58:48; the other bits are zero,
and ``legX_bytes`` is 0. The data beats follow, beginning with the SDU's first
beat. A burst without head begins at the beat that the token names. The SDU's
beats are numbered from 0. The token returned after beat ``n`` names beat
``n + 1``, and is only meaningful in a later burst of the same handle. A burst
with head set and beats 0 is a single header beat, with ``legX_last`` high,
``legX_end`` low and a token that names beat 0 of the SDU's first chunk.

A burst ends after the number of data beats asked for, or earlier at the SDU's
last beat, which has ``legX_end`` high. ``legX_last`` is high on the burst's
final beat in either case. ``legX_bytes`` is 0 on every beat but the SDU's
last, which carries the byte count that PDCP gave with it.

In a cycle without a beat, ``legX_data``, ``legX_kind``, ``legX_last``,
``legX_end``, ``legX_bytes`` and ``legX_token`` are all 0. Only before the
first core reset, and in the first 8 cycles of each core reset (counted from
the first ``clk_core`` edge that samples ``rst_core_n`` low), can they hold
other values.

A burst is answered with a single error beat (kind 2, ``legX_last`` and
``legX_end`` high, data and ``legX_bytes`` zero) in place of its data when:

* the handle's slice is not present (slice field of ``NUM_SLICES`` or more),
* the entry is not live, that is, not yet issued, already released or being
  released,
* the leg is not pending for the SDU (it has already reported, or the bearer
  is not duplicated and the leg is not its primary leg),
* the token's chunk does not belong to the SDU (a stale token), including a
  chunk that has been freed, or taken by another SDU whose beats are still
  being written,
* the token names a beat past the SDU's last beat in its last chunk,
* head is 0 and beats is 0.

The checks are made when the burst starts, against the SDU that then holds the
handle, and the ownership check at each chunk.

If the SDU is released while a burst of it is being sent, the beats already
scheduled are sent as read. The ownership check is made for each chunk, so a
burst that reaches a chunk that the SDU no longer owns ends there with an error
beat.

Beats of one burst leave in consecutive cycles while credits last. Bursts of
one leg never overlap, and are sent in the order in which they were taken.

Credits
~~~~~~~

The block counts the leg's credits. The count is 0 after a core reset, and
each ``legX_credit`` pulse adds one, up to 1,023 (further pulses are lost).
Every beat that leaves on ``legX_valid``, of any kind, spends one credit, and
the block never sends a beat without one. The block reserves credits chunk by
chunk: a chunk's beats (and the header beat) are sent only when credits for
all of them are held, and otherwise the burst pauses for whole frames until
they are. So a leg with a buffer of at least 5 beats can read a burst of any
length. With each credit returned in the cycle after its beat, a 200-beat
burst leaves at one beat a cycle, without a pause, from 13 credits on (record
leg-credits). A burst that ends early returns its unspent reservations.

Read latency
~~~~~~~~~~~~

Latency is counted from the cycle in which a request is taken to the cycle in
which its first beat is on ``legX_valid``. It is at most 14 cycles for a request
that finds its leg idle (no burst queued or in flight) and at least 5 credits
held. It depends only on the leg, on the phase of the SDU's slice in the cycle
the request is taken, on head and on the start beat; for the same four, it is
the same for every slice. Time spent waiting behind another burst, or for
credits, comes on top.

Acknowledgments
~~~~~~~~~~~~~~~

=========================  ===  =====================================================
port                       dir  description
=========================  ===  =====================================================
``legX_ack_valid``         in   a report is offered
``legX_ack_ready``         out  high except during a core reset
``legX_ack[15:0]``         in   ``{handle[10:0], status[1:0], reserved[2:0]}``; ``reserved[2:0]`` is ignored
=========================  ===  =====================================================

Status 1 is delivered and 2 is dropped. Each leg reports every SDU that it
is pending for exactly once, whether or not it has received a notice. A leg
must not report an SDU while a burst of that SDU that it requested is still
queued or being sent, that is, before the burst's last beat has arrived.
Otherwise the handle can be returned and reissued while the request waits, and
the burst would then read the new SDU. A report
is taken every cycle in which it is offered and reaches the slice's state
within 6 cycles. It is dropped, and counted in the leg's
``DROPPED_REPORTS`` register, when the handle's slice is not present, the
entry is not live or releasing, the leg is not pending for it, or the status is
0 or 3. Reports of both legs taken in one
cycle reach the slice in one cycle.

Discard notices
~~~~~~~~~~~~~~~

==============================  ===  ==================================================
port                            dir  description
==============================  ===  ==================================================
``legX_notice_valid``           out  one-cycle pulse: stop serving this SDU and report it
``legX_notice_handle[10:0]``    out  the handle
==============================  ===  ==================================================

A notice is owed to leg X for an SDU when:

* the other leg reports it delivered while the SDU is live and X is still
  pending, or
* its timer expires while X is still pending.

A report that reaches the slice after the release has started owes no notice,
so a delivery on one leg after the expiry brings the other leg no second
notice.

A notice is sent at most once per owed event, at most one per cycle per leg,
and never waits behind data. A notice can arrive before PDCP has passed the
handle to the leg (an expiry held over filling is applied when the handle is
issued), after the leg's own report (a report takes up to 6 cycles to reach the
slice), and twice for one SDU (the other leg's delivery, then an expiry). The
leg ignores a notice for an SDU that it has already reported, and otherwise
reports the SDU once it holds the handle. An owed notice is cancelled when leg X reports the
SDU itself, and when the SDU's storage is released and the handle returned. A
notice therefore never names a handle that has since been reissued. A leg that
gets a notice must still report the SDU (normally as dropped).

A notice is on ``legX_notice_valid`` at most 20 cycles after the event that
owes it, which is the cycle in which the other leg's delivery report is taken,
or the cycle in which the expiry starts the release (see `Discard timer`_).
Each slice sends the notices that it owes one leg one at a time, at most one
every ``NUM_SLICES`` cycles and not always in the order in which they became
owed. Each other notice of the same slice to leg X that is sent in the
meantime, or that leg X's own report cancels, can delay the notice by
``NUM_SLICES`` cycles more.

Handle life
-----------

===========  =========================================  ============================================
state        entered when                               left when
===========  =========================================  ============================================
free         reset, or its handle is taken on the       the first beat of an SDU is written to it
             free port
filling      its first beat is taken                    its last beat is written; the handle is issued
live         its handle is issued; the pending bit of   every pending leg has reported, or the timer
             each serving leg is set                    expires
releasing    release starts                             its chunks are all freed and no leg is pending;
                                                        the handle is then returned
===========  =========================================  ============================================

A bearer with duplication enabled is served by both legs. A bearer with
duplication disabled is served by its primary leg alone. Its other leg never
gets a notice for it, and its primary leg gets one only when the timer expires
while that leg is pending.

Where events meet
~~~~~~~~~~~~~~~~~

================================================  ==========================================================
case                                              outcome
================================================  ==========================================================
A report and the expiry of one entry, in one      The report is applied first. The release starts once, in
cycle                                             that cycle. If the report leaves no leg pending, the cause
                                                  is the reports' (delivered or dropped); otherwise it is
                                                  expired and a notice is owed to each leg still pending.
Both legs report one entry in one cycle           Both pending bits clear, no notice is owed, and the release
                                                  starts once.
Report for an entry that is not pending for       Dropped and counted; the entry is unchanged.
the leg
Read of a released or never-issued handle,        A single error beat.
or with a stale token
Expiry while the SDU is filling                   Held until the last beat is written, then applied as above.
Expiry queued behind others, and the entry is     The queued expiry is cancelled when the release starts, so a
released by reports first                         new SDU in that entry keeps its full timer.
Ingress with no slice able to take the SDU        ``pdcp_ready`` stays low; nothing is lost.
AXI4-Lite access during a core reset              Not accepted until the core leaves reset; an access accepted
                                                  before it is answered with SLVERR.
AXI4-Lite read and write in the same cycle        The write is served first; the read returns the new value.
Credit pulse while credits are spent              Both take effect in that cycle.
================================================  ==========================================================

Discard timer
~~~~~~~~~~~~~

A tick counter (``TICK_NOW``, 10 bits) advances every ``TICK_PERIOD + 1``
cycles. An SDU whose bearer has a timer of ``N`` ticks (``N`` of 1 to 1,023)
expires when the tick counter reaches ``T0 + N`` (modulo 1,024), where ``T0`` is
its value in the cycle in which the first beat is taken. The release starts at
most ``32 + K`` cycles after that tick, where ``K`` is the number of other SDUs of
the same slice expiring at the same tick, or when the SDU's last beat is
written, if that is later. The owed notices then follow as `Discard notices`_
states. A timer of 0 means that the SDU never expires.

Registers
---------

The registers are reached over AXI4-Lite on ``clk_axil`` with a 12-bit byte
address and 32-bit data. Accesses are word-aligned; the two low address bits
are ignored. ``axil_wstrb`` is honoured byte by byte. Unmapped addresses read 0
and ignore writes. Every response is OKAY, except for an access interrupted by
a core reset, which is SLVERR.

==============  ================================================================
port            description
==============  ================================================================
``axil_aw*``    ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``, ``axil_awprot[2:0]`` (ignored)
``axil_w*``     ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``
``axil_b*``     ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``
``axil_ar*``    ``axil_arvalid``, ``axil_arready``, ``axil_araddr[11:0]``, ``axil_arprot[2:0]`` (ignored)
``axil_r*``     ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``
==============  ================================================================

The port serves one access at a time. A write is taken when address and data
are both offered: ``axil_awready`` and ``axil_wready`` rise together, for one
cycle.

=========  ======================  ====  ============  ============================================================
address    name                    type  reset         fields
=========  ======================  ====  ============  ============================================================
0x000      ``ID``                  RO    0x5044_0100   [15:8] revision, [7:0] ``NUM_SLICES``
0x004      ``TICK_PERIOD``         RW    0x0000_03FF   [23:0] core cycles per tick, minus one; a value below 7 acts as 7; a write applies from the next tick
0x008      ``TICK_NOW``            RO    0             [9:0] tick counter
0x010      ``SDUS_IN``             RO    0             SDUs whose handle was issued
0x014      ``FREED_DELIVERED``     RO    0             handles taken on the free port with cause 0
0x018      ``FREED_DROPPED``       RO    0             handles taken on the free port with cause 1
0x01C      ``FREED_EXPIRED``       RO    0             handles taken on the free port with cause 2
0x020      ``DROPPED_REPORTS_A``   RO    0             reports of leg A that were dropped
0x024      ``DROPPED_REPORTS_B``   RO    0             reports of leg B that were dropped
0x028      ``ERROR_BEATS_A``       RO    0             error beats sent on leg A
0x02C      ``ERROR_BEATS_B``       RO    0             error beats sent on leg B
0x030      ``NOTICES_A``           RO    0             cycles in which ``lega_notice_valid`` is high (from release 1.2)
0x034      ``NOTICES_B``           RO    0             cycles in which ``legb_notice_valid`` is high (from release 1.2)
0x100+4b   ``BEARER[b]``           RW    0x0001_0000   [9:0] timer in ticks (0: none), [16] duplication, [17] primary leg (0 A, 1 B)
=========  ======================  ====  ============  ============================================================

Bits outside the fields read 0 and ignore writes. ``TICK_PERIOD`` reads back as
written, also below 7.

Counters are 32 bits and wrap. A ``FREED_*`` counter counts a handle once PDCP
has taken it (``pdcp_free_valid`` and ``pdcp_free_ready`` high), and not while
it is offered. A change of ``BEARER[b]`` applies to SDUs whose
first beat is taken from the second ``clk_core`` cycle after the one in which
``axil_bvalid`` rises. An SDU whose first beat is taken after the write's
transfer and before that cycle gets the old or the new value.

``NOTICES_A`` and ``NOTICES_B`` count the notices of their own leg, and a cycle
with a notice on both legs adds one to each. They were added in release 1.2,
which also sets the revision field of ``ID`` to 1. In release 1.1 the revision
field reads 0, and 0x030 and 0x034 are unmapped and read 0:

=======  ========  ==================  ================================
release  ID[15:8]  ID with six slices  0x030 and 0x034
=======  ========  ==================  ================================
1.1      0         0x5044_0006         unmapped, read 0
1.2      1         0x5044_0106         ``NOTICES_A``, ``NOTICES_B``
=======  ========  ==================  ================================

Scan
----

=============================  ===  ========================================================
port                           dir  description
=============================  ===  ========================================================
``scan_mode``                  in   held high in every test mode, low in function
``scan_en``                    in   shift enable, and the test enable of every clock gate
``scan_in[SCAN_CHAINS-1:0]``   in   chain inputs
``scan_out[SCAN_CHAINS-1:0]``  out  chain outputs
=============================  ===  ========================================================

Chain ``4s + k`` (``k`` of 0 to 3) runs through slice ``s``. The last four
chains hold the top's own flip-flops: three on ``clk_core`` and one on
``clk_axil``. Every flip-flop but those of the reset synchronizers is on a
chain. Shift runs at 100 MHz on both clocks, with ``rst_core_n`` and
``rst_axil_n`` high. In function, hold ``scan_mode`` and ``scan_en`` low.

While ``scan_mode`` is high, each reset is taken from its pin past its
synchronizer. With ``scan_en`` low, a core reset then acts as in function
(section `What each reset does`_), and the AXI4-Lite port refuses new
transfers from the same ``clk_axil`` edge as in function. The core logic leaves reset 2 cycles
sooner, at most 6 cycles after the first ``clk_core`` edge that samples
``rst_core_n`` high.
