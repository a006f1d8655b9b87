Sign-off of both levels
=======================

The sign-off command ran in full on the routed slice and then on the routed
top, each in both modes (``make signoff`` runs the same commands). The
slice's run wrote its figures to ``runs/signoff.csv``. The lines below are
excerpts of the two runs' summaries; the reports themselves stand in
``build/signoff/<design>/``.

Slice
-----

The slice passes every check but ``routing``, which is open on one M4
spacing fault, and ``slack``, which failed only because its pending row had
nothing left under it: the ECO's take-back of one hold buffer on the input
path ``ing_expiry[7]`` had already cleared the 1.0-ps setup miss. The row was
removed, and ``--only slack`` on the same layout then passed.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        36 of 37 items passed
           fail pending/setup/func/SS: nothing fails under the pending row pdcp_slice:slack:setup/func/SS: remove the row
   PASS  clocks       10 of 10 items passed
   OPEN  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: _08256_ and inst:links.macro at 141.476 69.240 um
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      3 of 3 items passed
   figures: setup_slack_ns=0.011806 hold_slack_ns=0.009842 power_mw=72.012 synth_cells=40879
   SIGNOFF FAIL pdcp_slice (not signed off): 25 passed; failed: slack; open: routing

The open fault lies where ``descriptors.macro/rd_out[0]`` leaves the SRAM on
M4, 48 nm above the SRAM's edge, which abutted ``links.macro`` and its M4
obstruction. The kit asks 72 nm between a wide M4 shape and other metal, so
every wire on that pin breaks the rule, the reroute draws the same fault,
and a keep-out over the spot left the pin with no access point (DRT-0073).
The floorplan now stands the list 0.096 um below the table (see the
"Specification" chapter, section "Slice size"), and the router and the
sign-off's routing check find no fault on that layout.

Top
---

The top was run on the flat GDS of top run 19 (record top-routing). Its
layout checks pass, and its timing, electrical and clock checks fail:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   1 of 13 items passed
           fail slew/func/SS: 47 pins over; worst g_column[0].g_chain.u_chain_a/remap19402/A 0.7768 ns (at most 0.32)
   FAIL  slack        35 of 42 items passed
           fail setup/func/SS: -0.2223 ns, u_leg_b.rep_ack_entry[3]$_DFF_P_/QN to g_slice[5].u_slice/b_ack_entry[3];
                357 of 11138 endpoints miss
           fail hold/func/FF: -0.04489 ns, lega_ack[7] to u_leg_a.ack_port[7]$_DFF_P_/D; 523 of 11138 endpoints miss
   FAIL  clocks       11 of 16 items passed
           fail slew/func/TT: 87.776 ps (at most 60), u_axil.access_addr[1]$_DFF_P_/CLK; 1047 of 4628 pins over
   PASS  routing      6 of 6 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 4.8716 % (at most 1.5), 34.1 mV at g_slice[0].u_slice (148.152, 190.977)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 7 items passed
           fail rule/V6.S.1-2-3: 28486 of 'Min. spacing between V6 : 45nm' at (47.78, 122.61) in pdcp_top ...
           fail rule/M7.W.2: 336 of 'Max. horizontal width of M7 : 640nm'; rule/M6.W.2: 285; rule/M4.S.2: 4
   FAIL  levels       0 of 1 items passed
           fail pdcp_slice: build/signoff/pdcp_slice/report.json says FAIL
   SIGNOFF FAIL pdcp_top (not signed off): 23 passed; failed: drc, slack, clocks, electrical, levels; open: ir

The drc markers lie almost all in the supply via stacks that join the
slices' M6 pins and the top's M5 straps to M9: the grid's connects between
M6 and M7 need a wider cut pitch and narrower landing pads than pdngen's
defaults. The deck ran on 354 of the die's 1,768 windows. The top's drop is taken with each slice drawing its own run's 72 mW. The
slices' M6 supply pins are fed only from the M9 straps that cross them, and
the drop inside slices 0 and 1 is three times the top's share of 1.5%.
