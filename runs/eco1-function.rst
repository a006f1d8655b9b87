ECO 1 function checks
=====================

The top's first ECO adds two read-only counters, ``NOTICES_A`` at 0x030 and
``NOTICES_B`` at 0x034, which count the cycles in which ``lega_notice_valid``
and ``legb_notice_valid`` are high, and sets ``ID[15:8]`` to revision 1. The
RTL stays as released. ``make eco1-src`` copies ``rtl`` and ``tb`` into
``build/eco1/src`` and applies ``eco/pdcp_top_eco1_rtl.patch`` and
``eco/pdcp_top_eco1_bench.patch`` there.

What the testbench checks
-------------------------

The bench patch gives the reference model both counters and the revision.
The testbench feeds the model the two notice outputs in every cycle of core
operation, and the model counts each leg's notices and the cycles with a
notice on both legs. A core reset clears both counters, as it clears the
other counters.

=====================================  ==================================================================
check                                  runs
=====================================  ==================================================================
``ID[15:8]`` reads 1 after power-up    all twelve
``NOTICES_A`` and ``NOTICES_B`` equal  every counter check: ``workload``, ``events``, ``timers``,
the notices counted at the ports       ``storm``, ``limits``, ``resets`` (after each reset), ``axil``,
                                       ``registers``, ``random`` (both seeds), ``fill``
a cycle with a notice on both legs,    ``registers``, step "notices on both legs in one cycle"
and more notices on leg B than on A
both counters are read-only            ``registers``, which now takes 0x038 as its unmapped address
=====================================  ==================================================================

The new step of ``registers`` sends 24 SDUs with a one-tick timer that both
legs hold until their notice, and 8 SDUs that leg A delivers while leg B waits
for its notice. It fails when no cycle had a notice on both legs, or when
leg B got no more notices than leg A. The mixed traffic before it gave 28
notices on each leg, all in pairs, so a counter that counted the other leg
would pass there.

Runs
----

The released bench on the released RTL, and the patched bench on the patched
sources:

.. code-block:: text

   signoff run signoff/pdcp_top.toml --only lock,design,bench -j 4 --out build/signoff/rel-bench
   make eco1-src
   signoff run signoff/pdcp_top_eco1.toml --only lock,design,bench -j 4 --out build/signoff/eco1-bench

Both passed lock, design and bench (16 of 16 items). The ECO run printed:

.. code-block:: text

   [62] registers: ID 50440106, revision 1, 6 slices
   [9232] registers: notices on both legs: notices 52/60, cycles with a notice on both legs 52
   [9232] registers: 24 notices on leg A, 32 on leg B, 24 cycles with a notice on both
   [8922] storm: storm: notices 1844/1860, cycles with a notice on both legs 1736
   [96374] fill: fill: notices 3317/3573, cycles with a notice on both legs 1932

Run times are the simulator's wall time in each run's log, on a machine shared
with layout runs, so a second either way is noise. The totals are the bench
check's ``rtl_simulation_s``.

==================  ================  ================
run                 rel-bench (s)     eco1-bench (s)
==================  ================  ================
workload            1.6               1.4
latency             0.8               0.7
events              2.3               1.3
timers              6.7               4.6
storm               1.4               1.1
limits              3.9               4.5
resets              3.5               2.8
axil                0.9               1.0
registers           0.9               1.8
random, seed 1      3.4               4.5
random, seed 2      2.8               2.7
fill                16.1              13.9
total               44.2              39.4
==================  ================  ================

``registers`` now ends in cycle 9,232 instead of 7,900. The new step takes
268 of those cycles. Most of the rest comes from the first tick calibration,
which the extra counter reads push past a tick of the longer period written
before it (ticks found in cycle 2,752 before and 3,894 after).

Seen to fail
~~~~~~~~~~~~

The patched bench was also built outside the sign-off on two scratch copies
under ``build/scratch``, and ``registers`` and ``workload`` were run on each.
On the released RTL both fail at the ID check ("ID reads 50440006, revision
0, expected 1") and at their counter checks ("counter at 030 reads 0, expected
40" in ``workload``). On the patched RTL with ``notice_b`` wired to
``lega_notice_valid``, ``registers`` fails only in the new step ("counter at
034 reads 52, expected 60") and ``workload`` at its counter check ("counter at
034 reads 40, expected 36").

Not run
-------

Coverage, mutants, gate simulation and the layout checks of the ECO were not
run for this record. ``tests/top_smoke`` still reads release 1.1's ID on
``rtl`` and was not run on the ECO sources.
