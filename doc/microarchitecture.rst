Microarchitecture
=================

The block has two levels. ``pdcp_top`` holds the hub (port flops, allocator,
read schedulers, acknowledgment decode, polls, free queue, registers, tick
counter, clock and reset entry) and ``NUM_SLICES`` copies of ``pdcp_slice``.
Each slice stores 256 SDUs in 256 chunks and keeps their state. All hub-to-slice
and slice-to-hub signals are flopped at both ends, so every slice is exactly
one cycle from the hub each way, whatever its place.

Module list
-----------

=========================  ======  ===============================================
module                     level   contents
=========================  ======  ===============================================
``pdcp_top``               top     hub, slices, clock and reset entry
``pdcp_hub_ingress``       top     PDCP port flops, entry mirrors, allocator, chunk counts, handle return
``pdcp_hub_leg``           top     one leg: request queue, credits, chunk commands, egress port flops, ack decode, notices (two instances)
``pdcp_hub_free``          top     freed-handle queue and free port
``pdcp_hub_regs``          top     register file, counters, tick counter (``clk_core``)
``pdcp_axil_slave``        top     AXI4-Lite slave (``clk_axil``)
``pdcp_reset_sync``        both    reset synchronizer wrapper
``pdcp_reset_pipe``        both    pipelined synchronous reset of fixed depth
``pdcp_clock_gate``        both    clock gate wrapper (ASAP7 ``ICGx1``), test enable from ``scan_en``
``pdcp_slice``             slice   slice top: input and output flops
``pdcp_slice_entries``     slice   entry state flops, report and expiry merge
``pdcp_slice_wheel``       slice   timer wheel scan, allocation, expiry queue
``pdcp_slice_ingress``     slice   bank, link and descriptor writes, chunk pool
``pdcp_slice_reader``      slice   one leg's read engine (two instances)
``pdcp_slice_freewalk``    slice   release read and free walk
``pdcp_sram_*``            slice   one wrapper per macro, each with its own model
=========================  ======  ===============================================

Slice frame and slots
---------------------

Slice ``s`` is at phase ``p = (frame + s) mod 4``. An SRAM access "at phase
``p``" presents address and enables during the cycle at phase ``p``; read data
is valid during the next cycle.

Payload bank ``k`` serves ingress at phase ``k``, leg A at phase ``k + 1`` and
leg B at phase ``k + 2`` (mod 4). It is idle at phase ``k + 3``. The other
SRAMs have one slot each per frame:

=====  =================  ==================  ====================
phase  descriptor table   chunk-link list     timer wheel
=====  =================  ==================  ====================
0      leg B header read  ingress link write  allocation read
1      release read       leg A link read     tick scan read
2      ingress write      leg B link read     allocation write
3      leg A header read  free walk read      tick scan write-back
=====  =================  ==================  ====================

A header read is made two cycles before the leg's bank 0 slot. Its word is
flopped, so the head chunk comes from a flop when the first data chunk is
read, and the header beat leaves in the cycle before the first data beat.

SRAM words
~~~~~~~~~~

=====================  =====  ====================================================================
memory                 width  word
=====================  =====  ====================================================================
payload bank ``k``     128    beat ``k`` of chunk ``c`` at address ``c``
descriptor table       64     ``{8'b0, head_chunk[7:0], desc[47:0]}`` at address ``entry``
chunk-link list        32     ``next``, ``owner``, ``last``, ``last_beat`` and ``bytes``, see below
timer wheel            256    one bit per entry, at address ``tick[5:0]``
=====================  =====  ====================================================================

The link word of chunk ``c`` holds ``next[7:0]`` (the following chunk),
``owner[7:0]`` (the entry that owns ``c``), ``last`` (``c`` is the SDU's last
chunk), ``last_beat[1:0]`` (index of the SDU's final beat within ``c``, valid
with ``last``) and ``bytes[3:0]`` (the final beat's byte count, valid with
``last``). Bits 7:0 hold ``next`` (0 on the last chunk), 15:8 ``owner``,
16 ``last``, 18:17 ``last_beat`` and 22:19 ``bytes``; bits 31:23 are zero.

A per-chunk ``linked`` flop is set by the chunk's link write and cleared when
the free walk frees the chunk. A read passes the ownership check only when the
chunk is linked and its owner is the request's entry. Without it, a token kept
from an earlier SDU of the same entry passes the owner check on a freed chunk,
or on a chunk that another SDU is still filling, and returns stale payload.
An entry allocated in the frame of a wheel scan has its bit in the scanned
word masked, so an unwritten row never retires it.

Hub to slice
------------

Every signal below is launched from a flop in the hub and captured by a flop in
each slice. The slice compares the ``*_slice`` field with its ``slice_id`` input.
A signal "arrives at phase ``p``" when the slice's input flop holds it during a
cycle in which the slice is at phase ``p``; the slice acts on it in that cycle.

Other slice ports: ``clk_core``; ``rst_core`` (synchronous, active high, from
the top's reset pipeline, held in the slice's own last pipeline stages so that
every slice and the hub leave reset in the same cycle); ``slice_id[2:0]``
(tied at the top); ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]``
(outputs tied low in the RTL, stitched by the flow). The slice has no clock
gate, synchronizer or reset bypass, so it takes no ``scan_mode``. Port
names are the signal names below with ``X`` replaced by ``a`` or ``b``.

Spine (broadcast, about 215 wires)

======================  =====  ==========================================================
signal                  width  meaning
======================  =====  ==========================================================
``ing_valid``           1      an ingress beat for slice ``ing_slice``, at its bank's ingress slot
``ing_slice``           3
``ing_entry``           8
``ing_first``           1      first beat of an SDU (always at phase 0)
``ing_last``            1      last beat of the SDU
``ing_bytes``           4
``ing_data``            128
``ing_desc``            48     valid with ``ing_first``
``ing_expiry``          10     expiry tick, valid with ``ing_first``
``ing_timed``           1      the bearer has a timer, valid with ``ing_first``
``ing_legs``            2      serving legs (bit 0 A, bit 1 B), valid with ``ing_first``
``tick_advance``        1      the tick counter advanced in this cycle
``tick_now``            10     the tick counter
``frame``               2      the slice is at phase ``(frame + slice_id) mod 4`` in the cycle its input flop holds this value
======================  =====  ==========================================================

Command channel of leg X (one per leg, about 45 wires each)

======================  =====  ==========================================================
signal                  width  meaning
======================  =====  ==========================================================
``X_cmd_valid``         1      a command for slice ``X_cmd_slice``
``X_cmd_slice``         3
``X_cmd_entry``         8
``X_cmd_head``          1      header command: arrives at the leg's header slot
``X_cmd_first``         1      first data command of a burst without head: use ``X_cmd_chunk``
``X_cmd_chunk``         8      token's chunk, with ``X_cmd_first``
``X_cmd_beat``          2      first beat to read in this chunk
``X_cmd_count``         3      beats to read in this chunk, 1 to 4 (header command: 1)
``X_cmd_final``         1      the burst ends with this command
``X_ack_valid``         1      a decoded report
``X_ack_slice``         3
``X_ack_entry``         8
``X_ack_delivered``     1      1 delivered, 0 dropped
``X_poll_slice``        3      the slice that answers on the westbound bus in the next cycle
``X_poll_free``         1      leg A only: the hub can take a freed handle
======================  =====  ==========================================================

A data command arrives at the leg's link slot (phase 1 for A, 2 for B) and
reads chunk ``cur`` from beat ``X_cmd_beat``: bank ``b`` at phase ``slot + b``.
The link read in the same slot gives ``next`` and the owner check. ``cur`` is
set by a header command (head chunk from the descriptor), by a first command
(``X_cmd_chunk``) and by each link read (``next``). The hub sends at most one
data command per leg per frame, and never more than the credits it holds.

Slice to hub
------------

Each slice drives zeros unless it is sending a burst's beats or answering a
poll. The hub ORs the slices' outputs.

Westbound bus of leg X

======================  =====  ==========================================================
signal                  width  meaning
======================  =====  ==========================================================
``X_out_valid``         1      a beat
``X_out_data``          128
``X_out_kind``          2      0 data, 1 header, 2 error
``X_out_last``          1      the burst's last beat (the slice ended it)
``X_out_end``           1      the SDU's last beat
``X_out_bytes``         4
``X_out_token``         10
``X_rep_notice``        1      answer to a poll: a notice owed to leg X
``X_rep_entry``         8
``X_rep_drop``          1      a report of leg X was dropped by this slice (not polled; at most one slice per cycle)
``a_rep_free``          1      leg A bus only: answer to a poll with ``a_poll_free``: a freed entry
``a_rep_free_entry``    8
``a_rep_free_cause``    2
``a_rep_chunks``        2      leg A bus only: chunks freed since the last poll
======================  =====  ==========================================================

Read latency
------------

For a request taken in cycle ``t0`` by an idle leg with credits held:

===========================================  ======
step                                         cycles
===========================================  ======
request port flop                            1
hub command flop                             1
eastbound station of the slice's column      1
wait for the leg's slot in that slice        0 to 3
command channel into the slice's input flop  1
start beat within the chunk                  0 to 3
SRAM read                                    1
slice output flop                            1
westbound station of the slice's column      1
westbound bus into the leg's port flop       1
first beat on the port, worst                14
===========================================  ======

A head burst's first beat is the header beat, which leaves two cycles after the
header read, so its worst is 13 cycles. The two stations take the two spare
cycles against the limit of 14, and every slice has them (see the "Bus plan"
chapter, section "Stations").

A report takes 5 cycles to the slice's entry state: port flop, hub decode flop,
station, slice input flop, entry state flop.
