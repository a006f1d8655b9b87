Number of slices
================

The plan set ``NUM_SLICES`` to 8 from an estimate of 34,000 placed cells per
slice and 32,000 at the top, which gives the specification's 304,000 cells. It
also said that the count would be set again from the first placed counts of
both levels, to the value within 5 to 8 whose total comes nearest 304,000.

The first slice runs came out well above the estimate. The slice synthesizes
to 40,798 cells (7,743 registers) and places at 45,632 cells without taps in
run B (48,954 with its 3,322 tap cells), of which 2,338 are buffers. Most of
the difference is logic that the estimate left out, not repair, because run B
still holds 43,294 cells without its buffers. A scratch top with eight slices,
placed with the flow's stock settings, held 41,049 cells of its own, of which
19,979 were buffers.

Eight slices would have placed at about 8 x 45,632 + 41,049 = 406,105 cells,
34% above the specification's size. Even with a top of no cells at all, eight
slices alone come to 365,056. Six slices were chosen, and the RTL default and
the flow were changed to 6. The final runs confirm the choice:

======  ============================================  ===========  ================
slices  slices and top (placed, without taps)         total        against 304,000
======  ============================================  ===========  ================
5       5 x 45,993 + 26,153                           256,118      -16%
6       6 x 45,993 + 26,153                           302,111      -1%
7       7 x 45,993 + 26,153                           348,104      +15%
8       8 x 45,993 + 41,049                           408,993      +35%
======  ============================================  ===========  ================

The slice figure is the final slice run and the top figure for six slices is
top run 8. The top figures for five and seven slices are estimates taken from
the six-slice top, and the one for eight is the scratch top.

Six slices change the floorplan as well. Three columns of 204-um slices give
an outline of 676.944 x 259.2 um (2.6:1), and the scan chains become 4 x 6 + 4
= 28. The capacity falls from 2,048 to 1,536 SDUs and chunks.

Lines from the reports
----------------------

Scratch top with eight slices, placement:

.. code-block:: text

   wns max -454.76
   tns max -30034.87
   u_ingress.candidate_entry[50]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  899.71 1354.46 -454.76 (VIOLATED)

Final slice, placement:

.. code-block:: text

   Design area 14617 um^2 65% utilization.
   worst slack max 57.10

Top run 8, placement:

.. code-block:: text

   Design area 141111 um^2 81% utilization.
   worst slack max 30.13

Before and after
----------------

==============================  ================  =============================
figure                          plan (8 slices)   measured (6 slices)
==============================  ================  =============================
cells per slice, placed         34,000            45,993 (final run)
top's own cells, placed         32,000            26,153 (top run 8)
block, placed, without taps     304,000           302,111
block, placed, with taps                          331,028
block after the tree                              313,014 (without taps)
outline                         776 x 260 um      676.944 x 259.2 um
SRAMs                           56                42
scan chains                     35                28
SDUs and chunks                 2,048             1,536
==============================  ================  =============================

What was not checked
--------------------

* No level has been routed, and the cell counts will grow with the routing
  repairs and the designed clock trunk.
* The eight-slice top was placed with stock settings, before the regions and
  the dont-use fixes of top runs 1 to 8. Its count is an upper figure. The
  decision does not rest on it, because eight slices alone exceed the size.
* The tap cells are left out of every total, as they were out of the plan's
  estimate. With them, six slices place at 331,028 cells.
