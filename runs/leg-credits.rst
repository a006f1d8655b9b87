Leg credits for a 200-beat burst
================================

The block reserves a leg's credits a chunk at a time (Interface, section
Credits), so a burst runs without a pause only while the credits that its leg
returns come back fast enough to cover the reservations in flight. This run
finds the fewest credits with which a 200-beat burst never pauses, when the
leg returns each credit in the cycle after its beat.

The measurement used the testbench's own agents on a copy of the repository
at commit ``01d3ac2`` with the RTL of commit ``95a7877`` (its AXI4-Lite slave
and slice expiry changes leave the read path and the leg credit logic as
they were). Two changes were made to the copy of the testbench and are not
part of the repository:

* The leg agent got a mode in which it returns every credit exactly one cycle
  after the beat that spent it. In its normal mode, with a drain of one beat a
  cycle, the pulse goes out in the cycle of the beat.
* A test named ``credits`` gives each leg a buffer of ``+credits`` beats,
  places one SDU of 250 to 253 beats in each of the six slices and learns its
  chunks. For each leg, slice, slice phase and start (a head burst, and token
  bursts from beats 0 to 3) it waits until the leg holds all its credits,
  requests 200 data beats and counts the idle cycles between the burst's first
  and last beats. That is 240 bursts a run.

The bench was built and run with ``scripts/run_bench.py --threads 4``
(Verilator), with the entries ``+test=credits +credits=N +return_next`` for
12, 13 and 14 credits, and ``+test=credits +credits=N`` for 11, 12 and 13 in
the normal mode. Every run ended in ``BENCH PASS``. The reference model
checked every beat's data, kind, flags and token, and that no beat left
without a credit.

Lines from the runs
-------------------

.. code-block:: text

   [62] credits: 12 credits per leg, credit returned in the cycle after its beat
   [2378] credits: 9 SDUs sent to reach every slice
   [74103] leg A head: 24 of 24 bursts paused, at most 64 idle cycles
   [74103] leg B start beat 3: 24 of 24 bursts paused, at most 64 idle cycles
   FIGURE paused_bursts 240 of 240

   [62] credits: 13 credits per leg, credit returned in the cycle after its beat
   [58743] leg A head: 0 of 24 bursts paused, at most 0 idle cycles
   [58743] leg B start beat 3: 0 of 24 bursts paused, at most 0 idle cycles
   FIGURE paused_bursts 0 of 240

Results
-------

==========================  =======  ==============  =============================
credit returned             credits  bursts paused   most idle cycles in one burst
==========================  =======  ==============  =============================
in the cycle after          12       240 of 240      64
in the cycle after          13       0 of 240        0
in the cycle after          14       0 of 240        0
in the cycle of the beat    11       240 of 240      96
in the cycle of the beat    12       0 of 240        0
==========================  =======  ==============  =============================

With each credit returned in the cycle after its beat, 13 credits is the
fewest with which no 200-beat burst paused, on either leg, from any slice, at
any phase and from any start. At 12 every burst paused. Returning the credit
in the cycle of the beat needs one credit fewer.

What was not checked
--------------------

* Only seed 1 was run, with one SDU in each of six slices. Five, seven or
  eight slices were not run.
* Each burst started with the leg idle and all its credits held, and the
  other leg idle. Bursts queued back to back, a leg that returns credits late
  or unevenly, and traffic on the other leg were not measured.
* Only bursts of 200 data beats were timed. Shorter and longer bursts were not.
* The runs were on the RTL only, not on a netlist.
