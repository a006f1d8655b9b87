Sign-off of both levels
=======================

The sign-off command ran in full on the routed slice (flow run 7) and then on
the routed top (top run 39, record top-routing), each in both modes, with
``--record``, which wrote their figures to ``runs/signoff.csv``. ``make
signoff`` runs the same commands from a clean build. The lines below are
excerpts of the two runs' summaries; the reports themselves stand in
``build/signoff/<design>/``.

Slice
-----

The slice is signed off:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 51 of the die's 252 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   figures: setup_slack_ns=0.000651 hold_slack_ns=0.010212 power_mw=71.8345 synth_cells=40879
   SIGNOFF PASS pdcp_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is met by 0.65 ps at the slow corner, on the input ``b_ack_slice[1]``
to ``b_ack_hit``; the slice's earlier run, before the SRAM gap, met it by
11.8 ps. The routing fault of that run was where ``descriptors.macro/rd_out[0]``
leaves the SRAM on M4, 48 nm above the SRAM's edge, which abutted
``links.macro`` and its M4 obstruction. The kit asks 72 nm between a wide M4
shape and other metal, so every wire on that pin broke the rule. The
floorplan now stands the list 0.096 um below the table (see the
"Specification" chapter, section "Slice size").

The deck samples windows. A second draw (``--only drc --seed 2``) also
passed, but the top's run found four M4 spacing markers inside slices 1 and 2
at the east edge of the same two SRAMs (below), so the slice's own pass does
not cover every window of its layout.

The slice's tree stage and ECO load no list of barred cells, so their hold
repairs placed 48 ``HB1xp67`` delay cells, which the platform's list names.
The sign-off accepts them; the top's tree stage and ECO now take the list,
and the slice's have not been changed since its signed-off run.

Top
---

The top fails two checks by a small figure each and leaves drc open:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 1 pins over; worst _28457_/B 0.3598 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -0.002963 ns (at least 0), g_column[0].u_west_b/out_bus[87]$_DFF_P_/QN to
                g_column[0].u_west_b/out_bus[90]$_DFF_P_/SI; 4 of 13682 endpoints miss, by 0.005008 ns in all
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  drc          3 of 4 items passed
           fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (610.25, 244.36) in pdcp_top,
                (610.28, 244.36) in pdcp_top, (399.96, 193.05) in pdcp_top and 1 more
           note: the deck ran on 354 of the die's 1768 windows; --seed draws others
   figures: setup_slack_ns=0.014788 hold_slack_ns=-0.002963 power_mw=453.19 synth_cells=20483
   SIGNOFF FAIL pdcp_top (not signed off): 26 passed; failed: slack, electrical; open: drc

Setup is met by 14.8 ps at the slow corner. The hold miss is on four scan
paths inside column 0's westbound station, which the ECO's two-corner session
read as met at its 15-ps margin. The slew miss is on a wire from the reset
entry into the hub that the ECO split once, leaving 211 um to its load. The
supply stacks no longer break any rule, and the static drop is 0.79% on VDD
against 4.87% before. The four M4 markers lie inside slices 1 and 2, at the
east edge of the stacked descriptor and chunk-link SRAMs (slice x 141.5 um),
and are open in ``signoff/pending``.

Earlier runs
------------

The first full runs, on top run 19 and the slice before its SRAM gap,
failed the top's slack (setup -222 ps on the leg buses, hold -45 ps at the
leg acknowledgment inputs), electrical (47 pins up to 0.78 ns of slew),
clocks (87.8 ps of leaf slew, 85 ps of port skew), drc (28,486 V6 spacing
and 621 M6 and M7 width markers in the supply stacks) and ir (4.87% against
1.5%). A run on top run 38 passed slack, clocks, ir (0.79%) and levels, and
left five channel repeater inputs at up to 343 ps of slew, which led to the
ECO of run 39.
