Sign-off function and early checks
==================================

These excerpts come from a run of ``make ci`` in a fresh clone, at the commit
that added coverage to CI. That run ran the function checks without
coverage; coverage passed at both levels in separate runs of the same
command, 3 of 3 items each. The full sign-off run has not been made, because
neither level is routed.

Function checks
---------------

.. code-block:: text

   pdcp_slice
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        14 of 14 items passed, 58 s
   OPEN  mutants      1 of 2 items passed, 387 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   figures: bench_ingress_beats_per_cycle=1 bench_lega_beats_per_burst_cycle=1
            bench_legb_beats_per_burst_cycle=1 bench_acks_per_offered_cycle=1
            bench_read_latency_cycles=12 bench_read_latency_slice_spread_cycles=0

   pdcp_top
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        15 of 15 items passed, 58 s
   OPEN  mutants      1 of 2 items passed, 739 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

   pdcp_top, after the testbench's last changes
   OPEN  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught

The control-logic draw passes at both levels. The draw over all modules falls
short, and the survivors point at weak tests rather than at the design:

* per-entry bits and entry compares that only show on entries the bench
  rarely reaches (``wheel.due[143]``, ``wheel.direct_bit[172]``,
  ``entries.state[77]``, the wheel's and the free walk's entry compares),
* the ``clk_axil`` copy of the core reset synchronizer, and the AXI4-Lite
  write handshake,
* a stopped clock on one slice's timer wheel, which means that the bench does
  not check every expiry's time closely enough.

Each survivor needs a better test. Both levels stand in ``signoff/pending``
with their scores.

Early checks on the placed levels
---------------------------------

.. code-block:: text

   pdcp_slice (3_place.def)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 5 s
   PASS  exceptions   3 of 3 items passed, 90 s
   PASS  constrained  19 of 19 items passed, 90 s
   PASS  sdc          20 of 20 items passed, 90 s
   figures: timed_endpoints=33464 exceptions=2 excepted_endpoints=0

   pdcp_top (3_place.def)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 5 s
   PASS  exceptions   3 of 3 items passed, 66 s
   PASS  constrained  19 of 19 items passed, 66 s
   PASS  sdc          21 of 21 items passed, 66 s
   figures: timed_endpoints=23124 exceptions=5 excepted_endpoints=234 max_delays_ns=9.1619

Not run
-------

Gate-level simulation, size, equivalence and structure inside the command,
crossings, every layout, power and IR check, DRC, LVS, slack with extracted
parasitics, clocks and electrical checks. They need routed levels.
