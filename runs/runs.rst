Runs
====

Each row is one run of the layout flow at full size, on 8 threads, at the slow
corner. The timing figures are those that the flow reports at the end of the
stage, with placement parasitics. The routed runs are recorded apart, in the
records named below. Top-level timing uses the slice's abstract from its database after clock tree synthesis,
and paths into the SRAMs use their typical-only views, so these figures are
estimates. "Tree" is the stage after clock tree synthesis and hold repair.
Hold is given where the flow reported it. Cell counts are instances, with and
without tap cells, and the SLVT share is of the cells without taps.

.. list-table::
   :header-rows: 1
   :widths: 6 14 6 7 8 6 6 6 5 7 7 6 5 6 10

   * - level
     - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - util.
     - cells
     - without taps
     - buffers
     - SLVT
     - time (s)
     - record
   * - slice
     - A, early RTL
     - place
     - -105.5
     - -434,138
     -
     - not routed
     - not routed
     - 65%
     - 51,900
     - 48,578
     - 2,951
     - 15.9%
     -
     - slice-placement
   * - slice
     - A with a false path from ``slice_id`` (scratch constraints, diagnosis only)
     - place
     - +59.4
     - 0
     -
     - not routed
     - not routed
     -
     -
     -
     -
     -
     -
     - slice-placement
   * - slice
     - B, ``slice_id`` flopped
     - place
     - +54.9
     - 0
     -
     - not routed
     - not routed
     - 65%
     - 48,954
     - 45,632
     - 2,338
     - 5.2%
     - 25
     - slice-placement
   * - slice
     - B
     - tree
     - +26.5
     - 0
     - +10.0
     - not routed
     - not routed
     - 65%
     - 50,059
     - 46,737
     - 3,475
     - 4.1%
     - 11
     - slice-placement
   * - slice
     - final RTL
     - place
     - +57.1
     - 0
     -
     - not routed
     - not routed
     - 65%
     - 49,315
     - 45,993
     - 2,261
     - 3.7%
     - 21
     - slice-placement, num-slices
   * - slice
     - final RTL
     - tree
     - +21.3
     - 0
     - +10.0
     - not routed
     - not routed
     - 66%
     - 50,588
     - 47,266
     - 3,423
     - 3.5%
     - 10
     - slice-placement
   * - top
     - scratch, 8 slices, stock settings
     - place
     - -454.8
     - -30,035
     -
     - not routed
     - not routed
     - 82.7%
     - 52,194
     - 41,049
     - 19,979
     - 46%
     -
     - num-slices, top-placement
   * - top
     - 1, regions
     - place
     - -478.7
     - -19,017
     -
     - not routed
     - not routed
     - 81%
     - 35,581
     - 26,596
     - 8,983
     - 18.6%
     - 52
     - top-placement
   * - top
     - 2, reset bypass at the corner, reset bounds split
     - place
     - -128.1
     - -1,648
     -
     - not routed
     - not routed
     - 81%
     -
     -
     -
     -
     - 60
     - top-placement
   * - top
     - 3, reset inverters left free
     - place
     - -180.3
     - -481
     -
     - not routed
     - not routed
     - 81%
     - 35,493
     - 26,508
     - 8,726
     - 22.2%
     - 59
     - top-placement
   * - top
     - 4, reset bound order
     - place
     - -116.6
     - -252
     -
     - not routed
     - not routed
     - 81%
     - 36,778
     - 27,793
     - 9,983
     - 24.5%
     - 69
     - top-placement
   * - top
     - 5, second repair pass
     - place
     - +7.3
     - 0
     -
     - not routed
     - not routed
     - 81%
     - 36,778
     - 27,793
     - 9,983
     - 24.0%
     - 70
     - top-placement
   * - top
     - 5
     - tree
     - -18.4
     - -47
     - -2.0
     - not routed
     - not routed
     - 81%
     - 39,919
     - 30,934
     - 13,109
     - 23.7%
     - 20
     - top-placement
   * - top
     - 6, two-stage mirror search
     - place
     - -3.6
     - -4
     -
     - not routed
     - not routed
     - 81%
     - 36,123
     - 27,138
     - 9,952
     - 24.9%
     - 100, both stages
     - top-placement
   * - top
     - 6
     - tree
     - +0.1
     - 0
     - -8.2
     - not routed
     - not routed
     - 81%
     - 39,499
     - 30,514
     - 13,263
     - 25.1%
     -
     - top-placement
   * - top
     - 7, dont-use list after placement
     - place
     - +22.5
     - 0
     -
     - not routed
     - not routed
     - 81%
     - 36,544
     - 27,559
     - 9,898
     - 23.6%
     - 84, both stages
     - top-placement
   * - top
     - 7
     - tree
     - +8.5
     - 0
     - +10.1
     - not routed
     - not routed
     - 81%
     - 38,235
     - 29,250
     - 11,804
     - 30.5%
     -
     - top-placement
   * - top
     - 8, dont-use list from the floorplan on
     - place
     - +30.1
     - 0
     - +9.4
     - not routed
     - not routed
     - 81%
     - 35,138
     - 26,153
     - 9,020
     - 21.3%
     - 85
     - top-placement, num-slices
   * - top
     - 8
     - tree
     - +1.2
     - 0
     - +10.0
     - not routed
     - not routed
     - 82%
     - 38,403
     - 29,418
     - 12,063
     - 22.3%
     - 21
     - top-placement
   * - top
     - 9: reset bounds split, 1 um row halo
     - place / tree
     - +9.1 / -8.7
     - not kept
     - +28.8 / +21.0
     - not routed
     - not routed
     - 81%
     -
     -
     -
     -
     - 37 / 22
     - top-placement

   * - top
     - 25: stations, wire estimate of M4 and M6
     - final
     - +15.6
     - 0
     - +4.2
     - 0 after the ECO
     - 0
     -
     -
     -
     -
     -
     -
     - top-routing
   * - top
     - 37: grid, hub trees, spine and channel repeaters
     - final
     - +30.2
     - 0
     - +23.4
     - 0 after the ECO
     - 0
     -
     -
     -
     -
     -
     - 190
     - top-routing
   * - top
     - 38: run 37's ECO with a 15-ps hold margin
     - final
     - +41.4
     - 0
     - +12.5
     - 0 after the ECO
     - 0
     -
     -
     -
     -
     -
     - 30
     - top-routing, signoff-levels
   * - top
     - 39: run 38's ECO with the split at 230 ps
     - final
     - +41.6
     - 0
     - +9.4
     - 0 after the ECO
     - 0
     -
     -
     -
     -
     -
     - 30
     - top-routing
   * - top
     - 45: ECO on the open extraction, spine registers' tap
     - final
     - +9.1
     - 0
     - +11.7
     - 0 after the ECO
     - 0
     -
     -
     -
     -
     -
     - 241
     - top-routing, signoff-levels
   * - slice
     - 12: the ECO's dont-use list and hold take-back
     - final
     - +25.0
     - 0
     - +10.2
     - 0
     - 0
     -
     -
     -
     -
     -
     -
     - slice-closure
   * - top
     - 57: reset stages along the spine, ECO on setup paths, east north tap
     - final
     - +28.0
     - 0
     - +12.9
     - 0 after the ECO
     - 0
     -
     -
     -
     -
     -
     -
     - top-routing
   * - top
     - 60: a clock tap in each side channel for its stations
     - final
     - +19.0
     - 0
     - +9.6
     - 0 after the ECO
     - 0
     -
     -
     -
     -
     -
     -
     - top-routing, signoff-levels

Run 9's slacks are those that the flow gate measures in its own session at the
slow corner, in the func mode, with placement parasitics. The slacks of top
runs 25 to 39 are the flow's own timing of the extracted top, each corner in
a session of its own (setup at the slow corner, hold at the fast corner); run
45's are the same on the open extraction that its ECO reads. Slice run 12
and top runs 57 and 60 give the sign-off command's own slacks (``--only
slack``).

Run A's cell counts come from its placement report. It synthesized to 42,194
cells. The final slice synthesizes to 40,798 cells (7,743 registers) and the
final top to 16,872 cells of its own (4,628 registers). The top runs 1 to 8
place six slices.

Records
-------

=====================  ===============================================================
record                 subject
=====================  ===============================================================
slice-placement        the ``slice_id`` input paths of slice run A, and runs B and final
num-slices             the choice of six slices from the placed cell counts
top-placement          the scratch top and top runs 1 to 9
workload-sizing        the 0.59 ingress figure of a 320-SDU workload, and the 120-SDU run
signoff-function       the function checks at both levels, the mutants drawn with seed 2, and the survivors' proofs
top-routing            top runs 10 to 61: the corridors, the stations, the grid, the trees, the repeaters, the ECO
slice-closure          slice runs 10 to 12: barred cells and the slice's setup margin
views                  the hand-off views, loaded and timed against the sign-off
flow-gate              the flow gate on the flow's own extracted wires, and its two pending rows
flat-timing            the flat timing of the routed design, the clocks and the targets
signoff-levels         the sign-off command's full runs on the routed slice and top, and the DRC draws
eco1                   the ECO of release 1.2 on the routed top, its cells and figures
eco1-function          the ECO's bench patch, and the runs that check it
leg-credits            the fewest credits with which a 200-beat burst runs without a pause
release-1.3            the two fixes of release 1.3, their tests, and slice runs 13 to 18 and top runs 62 to 74
=====================  ===============================================================
