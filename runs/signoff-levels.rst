Sign-off of both levels
=======================

The sign-off command ran in full on the routed slice (slice flow run 8, the
layout of run 7 with the supply vias beside the SRAMs' pin edges removed)
and then on the routed top (top run 45, record top-routing), each in both
modes, with ``--record``, which wrote their figures to ``runs/signoff.csv``.
``make signoff`` runs the same commands from a clean build. The lines below
are excerpts of the two runs' summaries; the reports themselves stand in
``build/signoff/<design>/``. Both levels are signed off.

``make signoff`` then ran in a fresh clone of commit ``db31203`` with an empty
build folder: it rebuilt both levels (the same netlists, byte for byte), and
both sign-off runs, the flat timing, the scan shift, flat latency and
four-state runs and ``make targets`` passed, with the figures below.

Slice
-----

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 21 pin shapes on M6; VSS over its 21 pin shapes on M6
   PASS  drc          3 of 3 items passed
           note: the deck ran on 51 of the die's 252 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   figures: setup_slack_ns=0.000651 hold_slack_ns=0.010212 power_mw=71.835 synth_cells=40879
   SIGNOFF PASS pdcp_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is met by 0.65 ps at the slow corner, on the input ``b_ack_slice[1]``
to ``b_ack_hit``, and hold by 10.2 ps at the fast corner; the static drop is
0.52% on VDD. The figures are those of the slice's run before the supply
vias were removed: the ECO removes them after routing, its wires and timing
views come out the same, and only the GDS changed.

Those vias stood where an M5 strap crosses the stacked descriptor and link
SRAMs' pin edge: the strap got a via on each M4 supply bar, whose M4 pad
stood 35 nm from the end of the signal wire that leaves the pin beside it
(the kit asks 40 nm, M4.S.2). The top's run on top run 39 found four such
markers inside slices 1 and 2; the slice's own deck samples 51 of its 252
windows and had not drawn them. The slice's ECO now removes every M4-M5
supply via within 0.2 um of an SRAM's pin edge (110 vias); a probe of the
slice's GDS at both marker places found no via pad left there. The earlier
gap of 0.096 um between the two SRAMs (see the "Specification" chapter,
section "Slice size") cured the slice's own routing fault beside them.

The slice's tree stage and ECO load no list of barred cells, so their hold
repairs placed 48 ``HB1xp67`` delay cells, which the platform's list names.
The sign-off accepts them; the top's tree stage and ECO take the list, and
the slice's have not been changed since its signed-off run.

Top
---

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 32 pin shapes on M9; VSS over its 32 pin shapes on M9
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 354 of the die's 1768 windows; --seed draws others
   figures: setup_slack_ns=0.004951 hold_slack_ns=0.009806 power_mw=453.21 synth_cells=20483
   SIGNOFF PASS pdcp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is met by 4.95 ps at the slow corner, on the input ``pdcp_free_ready``
to ``u_free.pdcp_free_handle[10]``, and hold by 9.8 ps at the fast corner,
on the input ``axil_awaddr[5]``. No pin is over its slew or load limit. The
static drop is 0.75% on VDD and 0.84% on VSS against 1.5%, and the top's
power is 453 mW at the typical corner, each slice counted with the 71.8 mW
of its own run. The deck samples 354 of the die's 1,768 windows, so, as at
the slice, its pass does not cover every window.

Earlier runs
------------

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
the four M4 markers inside the slices described above. Top runs 41 to 45
(record top-routing) answered these. A run on top run 44 was stopped at its
grid check when run 45 improved on it.
