Sign-off of both levels
=======================

Release 1.0 was signed off from one commit, ``99fedd4``: ``make signoff``
ran in a fresh clone of it with an empty build folder and
``SIGNOFF_FLAGS=--release``, so that both sign-off runs applied the release
bars and compared their figures with ``runs/signoff.csv``. It rebuilt both
levels (slice run 12 and top run 57, the same layouts byte for byte as the
runs recorded in slice-closure and top-routing), ran the sign-off command in
full at both levels, then the views check, the flat timing, the scan shift,
the flat latency and four-state runs and ``make targets``. The lines below
are excerpts of its log (``make signoff: exit 2 after 6087 s``).

The figures in ``runs/signoff.csv`` were written before, by the sign-off
command's ``--record`` on the same layouts with the checks that produce them
(the top's power kept its figure from top run 45, since that partial run had
no full slice run to count the slices with). A release refuses to record.

Slice
-----

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 122 s
   PASS  electrical   13 of 13 items passed, 497 s
   PASS  slack        36 of 36 items passed, 499 s
   PASS  clocks       10 of 10 items passed, 920 s
   PASS  routing      6 of 6 items passed, 1149 s
   PASS  ir           2 of 2 items passed, 1188 s
           note: static, with ideal supplies: VDD over its 21 pin shapes on M6; VSS over its 21 pin shapes on M6
   PASS  gatesim      24 of 24 items passed, 1573 s
   PASS  drc          3 of 3 items passed, 1583 s
           note: the deck ran on 51 of the die's 252 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1809 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... setup_slack_ns=0.025038 hold_slack_ns=0.010212 power_mw=71.832 ir_drop_pct=0.521 ... (shortened)
   SIGNOFF PASS pdcp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The slice meets setup by 25.0 ps at the slow corner, on the input
``b_ack_slice[1]`` to ``b_ack_hit``, and hold by 10.2 ps at the fast corner
inside the slice; the static drop is 0.52% on VDD. No cell of the
platform's barred list stands in it, and its outline of 22,841 um2 meets the
goal of 22,850 um2.

Top
---

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 264 s
   PASS  slack        42 of 42 items passed, 265 s
   PASS  lvs          7 of 7 items passed, 472 s
   PASS  clocks       16 of 16 items passed, 972 s
   PASS  ir           2 of 2 items passed, 1069 s
           note: static, with ideal supplies: VDD over its 32 pin shapes on M9; VSS over its 32 pin shapes on M9
   PASS  routing      6 of 6 items passed, 1144 s
   PASS  gatesim      24 of 24 items passed, 1376 s
   PASS  mutants      2 of 2 items passed, 2908 s
   PASS  drc          3 of 3 items passed, 3598 s
           note: the deck ran on 354 of the die's 1768 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... setup_slack_ns=0.028035 hold_slack_ns=0.012935 power_mw=453.82 ir_drop_pct=0.865 ... (shortened)
   SIGNOFF PASS pdcp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top meets setup by 28.0 ps at the slow corner and hold by 12.9 ps at the
fast corner, with no pin over its slew or load limit. The static drop is
0.81% on VDD and 0.86% on VSS against 1.5%, and the top's power is 454 mW at
the typical corner, each slice counted with the 71.8 mW of its own run. The
``levels`` check read the slice's full report of the same run, and ``record``
compared 21 figures with ``runs/signoff.csv``.

The project's own checks
------------------------

.. code-block:: text

   views_check: FAIL func slow setup: +24.98 ps against the sign-off's +28.04 ps, -3.05 ps apart
   func   slow   setup     +24.98       +28.04       -3.05  legb_req[14] -> u_leg_b.req_port[14]$_DFF_P_/D  FAIL
   views_check: FAIL pdcp_top
   flat_timing: FAIL
   SCAN SHIFT PASS
   scan_shift: pdcp_top: 28 chains, 52352 flops
   SCAN SHIFT PASS
   GATE LATENCY PASS
   sim-4state: 4 passed, 0 failed
   sim-4state: PASS
   sim-4state-gate: 4 passed, 0 failed
   sim-4state-gate: PASS
     FAIL clk_core insertion, func_slow (ps): 653.3 (at most 650)
   targets: 6 checks, 2 failed items
   make signoff: exit 2 after 6087 s

The flat timing fails on one limit: the core clock's insertion delay is
653.3 ps at column 1's north leg B stations, 3.3 ps over the specification's
650 ps (record flat-timing, ``signoff/pending``). ``make targets`` reports
that item as failed too, since it reads the flat timing's summary. The views
check fails as well: the stand-alone func SDC at the slow corner reads the
top's worst setup 3.05 ps below the sign-off's (+24.98 against +28.04 ps, on
another port input of leg B), over its 2-ps tolerance, because the two
timers choose different reference registers near the mean clock arrival for
the port budgets (record views, ``signoff/pending``). The scan shift, the
flat latency and the four-state runs pass.

Other draws of the DRC deck
---------------------------

The deck checks a fifth of the windows at each level in one run, drawn by a
seed. ``signoff run --only drc --seed N`` drew others on the same layouts
(slice run 12, top run 57):

======  ======  ==============================  ========
level   seed    windows                         result
======  ======  ==============================  ========
slice   0       51 of 252 (the release run)     pass
slice   1       51 of 252                       pass
slice   2       51 of 252                       pass
slice   3       51 of 252                       pass
slice   4       51 of 252                       pass
top     0       354 of 1,768 (the release run)  pass
top     1       354 of 1,768                    pass
top     2       354 of 1,768                    pass
top     3       354 of 1,768                    pass
top     4       354 of 1,768                    pass
======  ======  ==============================  ========

The windows of different seeds may overlap, and their union was not
counted: the five draws at the slice hold 255 windows in all against its
252, and the five at the top 1,770 against its 1,768, so some windows of
each level may be unchecked. No marker was found in any draw, so nothing
needed a fix.

Earlier runs
------------

Before the release, the sign-off command ran on slice run 12 with every
check but mutants (all passed) and on top run 53 with every check but
mutants. At the top, all passed but ``levels``, which read a partial slice
report of a DRC draw in the same build folder; the top's DRC passed in 54
minutes on 354 windows. Top runs 54 to 59 were judged with ``--only
slack,electrical`` and the flat timing (record top-routing).

The first full runs, on top run 19 and the slice before its SRAM gap,
failed the top's slack (setup -222 ps on the leg buses, hold -45 ps at the
leg acknowledgment inputs), electrical (47 pins up to 0.78 ns of slew),
clocks (87.8 ps of leaf slew, 85 ps of port skew), drc (28,486 V6 spacing
and 621 M6 and M7 width markers in the supply stacks) and ir (4.87% against
1.5%). A run on top run 38 passed slack, clocks, ir (0.79%) and levels, and
left five channel repeater inputs at up to 343 ps of slew. The run on top
run 39 failed hold by 3.0 ps on four scan paths inside column 0's westbound
station, which the ECO's own extraction read as met, and slew by 40 ps at
one pin, on a wire that the ECO had split once at its driver; its drc found
four M4 markers inside the slices, where an M5 strap's vias stood 35 nm from
the signal wires leaving the SRAM pins (the slice's ECO now removes those
vias). Top runs 41 to 45 answered these, and both levels passed in full on
slice flow run 8 and top run 45, whose slice still held 48 barred delay
cells (record slice-closure).
