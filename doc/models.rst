Protocol models
===============

The handle life is the part of weta-PDCP whose ordering rules decide whether
data is lost or handed to the wrong SDU, so it is checked with two Murphi
models before and while the slice RTL is written. The message model follows
one SDU at a time through PDCP, the hub, one slice and both legs, with every
message as a separate step, so that any interleaving that the ports allow is
tried. The pipeline model follows one slice cycle by cycle, with its entry
flops, timer wheel rows, queued-expiry bits and chunk pool, and checks the
read-modify-write of the wheel and the merge of reports and expiries.

Both models are written for rumur (Debian package ``rumur``). Each error that
a model finds is turned into a directed test of the testbench, listed under
`Findings`_.

Running the models
------------------

Run ``make model`` from the top of the repository. It generates the C
verifier of each model with rumur under ``build/model/``, compiles it with
``cc -O2 -mcx16`` and runs it on 4 threads. The target fails when a model
reports an error, when a cover statement is never reached, or when a run
takes longer than 300 s. You can change the limits with ``MODEL_THREADS``
and ``MODEL_TIMEOUT``. The output of each run is kept in
``build/model/NAME.log``, and a failing run leaves its error trace there.

Three runs are made. The message model is run once with the legs reading
and once with reads switched off (``pdcp_messages_progress``), because the
liveness search of rumur is too slow on the full model. A burst never holds
up a release, so the progress result carries over to the full model.

==========================  ===========  ========  ================================
run                         states       time      checks
==========================  ===========  ========  ================================
``pdcp_messages``            1,448,640    11 s     safety, 9 covers
``pdcp_messages_progress``     290,056     9 s     every SDU can still be freed
``pdcp_pipeline``           27,346,336   189 s     safety, 8 covers, expiry latency
==========================  ===========  ========  ================================

The times were measured on 4 threads of the build machine. The whole target
takes about 4 minutes, including the rumur and C compiles.

Message model
-------------

The message model (``model/pdcp_messages.m``) contains PDCP, the hub, one
slice with two entries and two chunks, and legs A and B. An SDU takes one or
two chunks, its bearer is duplicated or served by one leg, and it has a timer
or none. Each entry is reused without limit, and a ghost SDU number (modulo
2) travels with the data, the reports and the queued expiries so that the
checks can tell an old SDU from the new one in the same entry.

These steps are modelled:

* ingress first beat (allocation), next chunk and last beat, with the link
  word of a chunk written only when the chunk is complete,
* handle issue to PDCP, and PDCP passing the handle to each serving leg,
* head and token read requests, header beats, data beats and error beats,
  one chunk command at a time,
* leg reports (delivered or dropped) and their arrival at the slice,
* notices,
* timer expiry, the queued expiry and its retirement,
* release, the free walk one chunk at a time, and the freed handle on the
  free port.

A leg may read any handle that it holds, with a token that names any chunk.
A leg reports each SDU exactly once. The timer may run out at any point after
the first beat, because its timing is checked in the pipeline model.

A step that the receiving state does not expect stops the run with an
error. This includes a report that the slice would drop, a queued expiry
that reaches a releasing or reissued entry, and a notice for a handle that
the leg has neither received nor is about to receive.

.. list-table::
   :header-rows: 1
   :widths: 20 50

   * - property
     - how it is checked
   * - ownership
     - A chunk in use belongs to one live SDU. The free walk frees only its
       own SDU's chunks. A leg never receives another SDU's header or data
       as good data, nor a free chunk.
   * - data
     - Every good beat carries the ghost number of the SDU that the leg asked
       for.
   * - order
     - A handle is returned exactly once per SDU, only after each serving leg
       has its handle, has reported and has had its report applied, and after
       every chunk is free. A report never clears a reissued entry's pending
       bit. A notice is owed only to a pending leg and names the SDU that the
       leg holds.
   * - progress
     - From every reachable state, all SDUs can be freed and their handles
       returned (rumur liveness, reads off).

The model leaves out the following. Only one burst is in flight in the whole
block at a time, which loses no error because a burst changes no state. Each
leg has one report on its way to the slice at a time, and the hub's second
request place is not modelled. Beats within a chunk, byte counts, credits
and the frame phases are not modelled. Credits only delay a chunk command,
and any delay is already allowed. The hub's mirror of the free chunk count
is replaced by the slice's pool, which only allows allocations earlier.
Resets are not modelled.

Pipeline model
--------------

The pipeline model (``model/pdcp_pipeline.m``) runs one slice cycle by
cycle. Each step of the checker is one clock cycle, with the inputs of that
cycle chosen freely: a tick advance, the PDCP input at phase 0 (first beat,
next chunk, last beat, or a last beat and a new first beat) and one report
from each leg. It has two entries, two chunks, a tick counter of 4 values and
a wheel of 2 rows, so every timer of 1 to 3 ticks and every lap case
occurs. Ticks are at least 8 cycles apart (the smallest ``TICK_PERIOD``). The
hub may send an expiry computed from the previous tick during the first 3
cycles after a tick.

The model follows the slot table of the slice:

=====  ================================  ===============================
phase  timer wheel                       other
=====  ================================  ===============================
0      allocation read                   ingress link write, allocation
1      tick scan read                    release read (descriptor)
2      allocation write, scan decision   none
3      scan write-back                   free walk (one chunk a frame)
=====  ================================  ===============================

Every cycle, the lowest queued expiry is retired into the entry state, in the
same cycle as that cycle's reports. A released handle is returned in the
cycle after its walk ends, which is earlier than the design and makes reuse
as fast as possible.

The model checks:

* a live or filling SDU's expiry starts its release (or is held while the SDU
  is filling) at most 5 + K cycles after the slice sees the tick, where K is
  the number of other SDUs of the slice expiring at that tick,
* no expiry takes effect before its tick,
* every release starts exactly once, from a live entry,
* a queued expiry never survives a release and never reaches a reused entry,
* the free walk frees only chunks that the entry owns.

The model leaves out reads, notices, descriptor contents and the other
slices. Tick and wheel sizes are cut to 4 ticks and 2 rows from 1,024 and
64, which keeps every wrap and lap case. The entry and chunk chosen at
allocation are always the lowest free ones. Deadlock is checked only as a
state without a successor, and progress of the handle life is left to the
message model.

Findings
--------

Each finding below was an error trace of a model before the rule in the last
column was added. The scenario column is the directed test for the
testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 44 25 25

   * - #
     - scenario (directed test)
     - failure
     - rule now in the models
   * - 1
     - SDU X in entry ``e``, duplicated, two chunks. Leg B reports X
       delivered. Leg A sends a head read of X, holds it back with credits,
       and then reports X dropped. X is released, its handle is returned and
       entry ``e`` is reissued for SDU Y served by leg A. Leg A then grants
       credits.
     - Leg A receives Y's header and data as the answer to its read of X.
     - A leg reports an SDU only after its own bursts of the SDU have
       ended, which the interface specification now requires of the leg.
       The model's legs keep that rule. The other fix, in which a report
       voids the leg's queued and running bursts of the handle, was checked
       in an earlier version of the model and is not built.
   * - 2
     - Leg reads its reissued handle with a token kept from the previous SDU
       of that handle, whose chunk is now free.
     - The link word still names the entry as owner, so the old payload is
       sent as good data.
     - The ownership check of a chunk also needs its linked bit (below).
   * - 3
     - A chunk freed from entry ``e`` is taken by another entry's new SDU.
       While its beats are written, a leg reads ``e``'s new SDU with a token
       that names this chunk.
     - Owner is still ``e`` until the chunk's link word is written, so the
       other SDU's data is sent as good data.
     - Each chunk has a linked bit, cleared when the free walk frees it and
       set by its link write. A chunk belongs to an entry only when it is
       linked and names the entry.
   * - 4
     - One SDU with a one-tick timer, live. The tick reaches the slice in a
       cycle at phase 2.
     - The release starts 5 cycles after the tick, not 4.
     - The models check 5 + K cycles from the slice's ``tick_advance``.
   * - 5
     - SDU with a timer and one serving leg. The leg's report reaches the
       entry state in the cycle in which the scan decides the row of its
       expiry tick (phase 2 of the scan frame).
     - If the scan's set wins, the queued expiry outlives the release and
       later discards the entry's next SDU.
     - A release (and an allocation) in a cycle clears the entry's queued
       bit and overrides a set in the same cycle.

The models also fail, as they should, when one of the fixes from the design
review is taken out:

============================================  ===========  ==============================
design review row                             model        error
============================================  ===========  ==============================
1, bit of a later lap dropped                 pipeline     expiry lost
2, allocation lost by the scan write-back     pipeline     expiry lost
13, expiry during filling not held            both         notice before issue, lost expiry
14, queued expiry kept after release          both         stale expiry on a releasing entry
18, no direct queuing                         pipeline     expiry one wheel turn late
============================================  ===========  ==============================

Decisions
---------

The models need these rules, which the interface specification and the
microarchitecture do not state:

* A notice can reach a leg before PDCP has passed the handle to that leg,
  when an expiry held over filling takes effect at issue. The leg must
  accept it and still report the SDU once it has the handle.
* A notice can reach a leg after the leg has reported the SDU, because the
  report needs 5 cycles to reach the slice. The leg ignores it. A leg can
  also get two notices for one SDU (expiry, then the other leg's delivery).
* An allocation is queued directly when, at its wheel write in phase 2, its
  expiry tick equals the current tick and the scan has already read that
  tick's row. Its wheel bit is then not written.
* The scan write-back ORs in only the bits of allocations made since the
  scan read, not the allocation's whole word, which would bring back bits
  that the scan has just retired.
* The scan decides each bit from the entry flops in the decision cycle. A
  filling or live entry with a timer is retired when its tick is the scanned
  tick and kept when its tick falls in the same row on another lap. Any
  other bit is cleared.
* Measured from the cycle in which ``TICK_NOW`` changes, the release of an
  expired SDU starts at least 6 cycles later in the model: one cycle on the
  spine and 5 + K in the slice. The RTL's row scan is grouped, which adds up
  to about 26 cycles, so the interface specification allows 32 + K.
