Top placement
=============

The top closed placed timing in eight runs after a scratch run with stock
settings. Each run below changed one thing, found from the worst path of the
run before. All figures are estimates, because the top is timed against the
slice's abstract and no run has been routed.

Scratch run, eight slices, stock settings
-----------------------------------------

The stock placement spread the hub's cells from x = 17 to 300 um, far out of
its 40-um strip and along the corridors. The worst path was the allocator's
search of the entry mirror, from ``u_ingress.entry_free`` to
``candidate_entry``, at -454.8 ps, and the repair had added 19,979 buffers
and made 46% of the cells SLVT.

.. code-block:: text

   wns max -454.76
   tns max -30034.87
   u_ingress.candidate_entry[50]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  899.71 1354.46 -454.76 (VIOLATED)

In run 1 the placement script holds the hub's logic in a region over the hub
strip. From run 1 on, the top places six slices (record num-slices).

Run 1, regions
--------------

The hub now stayed in its strip, but the worst path ran from ``rst_core_n``
at the southeast corner to a test-bypass gate of the reset synchronizer, which
belonged to the hub's region and so was placed in the strip, and back to the
first reset stage of slice 2 at the corner. The path crossed the block twice
against a bound of 400 ps that then held from the reset pins to every register
pin, including the data pins behind the bypass.

.. code-block:: text

   Startpoint: rst_core_n (input port)
   Endpoint: g_slice[2].u_reset_pipe.stage[0]$_DFF_P_
        2   10.37   20.14   32.48  407.28 v rebuffer3831/Y (BUFx6f_ASAP7_75t_SL)
        1    1.23   23.39   36.40  463.16 ^ _20744_/Y (OA222x2_ASAP7_75t_SL)
        7   12.45   26.82   31.50  835.76 ^ rebuffer8444/Y (BUFx6f_ASAP7_75t_SL)
                           400.00  400.00   max_delay
                                  -478.71   slack (VIOLATED)

In run 2 the synchronizers' bypass gates join the synchronizers and the
first reset stages in a 24-um region at the southeast corner, and the reset
bound is split in two. The clear pins keep 400 ps. The data pins, which the
bypass reaches in test modes as far as the AXI4-Lite slave at the west edge,
get 0.8 of the core period.

Run 2, reset bypass at the corner
---------------------------------

The worst path was now between the two top-level reset stages of slice 1. An
inverter between the stages was not a reset-stage flop, so the script put it
in the hub's region. The path went from the first stage at the corner
(653, 9) to the inverter in the hub strip (40, 83) and back to the second
stage in the spine (321, 130), 1,020 um in all.

.. code-block:: text

   g_slice[1].u_reset_pipe.stage[1]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)  897.61 1025.71 -128.11 (VIOLATED)
   g_slice[1].u_reset_pipe.stage[0]$_DFF_P_             653.13     9.45      0.0
   _20996_                                               39.69    82.62    690.0
   g_slice[1].u_reset_pipe.stage[1]$_DFF_P_             320.92   129.87   1019.6

In run 3 the script leaves out of the hub's region every gate fed only by
cells outside the hub. These are the inverters between reset stages and the
westbound merge gates behind the slices. Tie cells that drive slice pins
alone, such as the slice numbers, are left free too.

Run 3, reset inverters left free
--------------------------------

No reset path failed any more, and the total negative slack fell from -1,648
to -481 ps. The worst path was leg B's ``notice_valid`` at -180.3 ps.

Timing the databases of runs 2 and 3 again showed a fault in the
constraints. The clear pins had a required time of about 770 to 785 ps, not
400 ps. The data pins include the clear pins, and the 0.8-period bound came
after the 400-ps bound, so it replaced it there.

.. code-block:: text

   u_leg_b.notice_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  879.80 1060.11 -180.32 (VIOLATED)
   u_core_reset_sync.stage_n[0]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_SL)  767.57   67.38  700.19 (MET)

In run 4 the 400-ps bound is written last. This in turn dropped the
data-pin bound (see below).

Run 4, reset bound order
------------------------

The clear pins now met 400 ps with about 350 ps to spare. The worst path was
leg B's westbound bus from slice 5 to ``u_leg_b.out_data[114]`` in the hub, at
-116.6 ps. It ran 910 um through weak buffers (``HB1xp67`` and ``BUFx2``) and
took 843 ps from the slice pin, about 0.9 ps per um against the plan's 0.51.
The repair had used the cells that the platform bars, about 10,000 of them,
because the stock floorplan and detailed-placement steps repair timing without
loading the dont-use list.

.. code-block:: text

   PATH to u_leg_b.out_data[114]$_DFF_P_/D slack -116.623046
     g_slice[5].u_slice/b_out_data[114]                           pdcp_slice                163.5   466.51    11.88      0.0
     load_slew8975/Y                                              HB1xp67_ASAP7_75t_SL      277.2   614.20   125.82    261.6
     load_slew16069/Y                                             HB1xp67_ASAP7_75t_R       579.8   454.84   125.82    421.0
     rebuffer8057/Y                                               HB1xp67_ASAP7_75t_SL     1006.7    43.69   197.10    904.0
     u_leg_b.out_data[114]$_DFF_P_/D                              SDFHx1_ASAP7_75t_L       1006.9    37.64   197.37    910.3
   u_core_reset_sync_axil.stage_n[0]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)  400.00   47.41  352.59 (MET)

The columns of the path are the pin, the cell, the arrival (ps), x and y (um)
and the distance so far (um).

In run 5 the repair after placement runs a second pass where paths still
fail.

Runs 5 and 6, second repair pass and two-stage search
-----------------------------------------------------

Run 5 met timing at placement (+7.3 ps). Its worst path was the mirror search
again, ``entry_free`` to ``candidate_entry[41]``, with 18 levels of logic.
After the stock clock tree it failed by 18.4 ps on leg B paths, and the tree
left a setup skew of 313 ps between the hub's launch flops and slice 5.

.. code-block:: text

   u_ingress.candidate_entry[41]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  889.08  881.82    7.26 (MET)
   u_leg_b.notice_handle[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1508.71 1527.15  -18.44 (VIOLATED)
    716.78 source latency u_ingress.ing_data[39]$_DFF_P_/CLK ^
   -386.68 target latency g_slice[5].u_slice/clk_core ^
    313.27 setup skew

Run 6 changes the RTL. The lowest-free-entry search takes two register
stages. The first stage works on the mirror's next value, so the candidate
still follows the mirror by one cycle, and the function and the latency do not
change. It adds 80 flops per slice copy of the mirror (480 in all). The
testbench passes all its runs with the change.

Run 6 placed at -3.6 ps, on a spine input of slice 2 (``ing_desc[2]``), and
met setup after the tree (+0.1 ps), but hold failed by 8.2 ps.

.. code-block:: text

   g_slice[2].u_slice/ing_desc[2] (pdcp_slice)  787.14  790.73   -3.59 (VIOLATED)

Runs 7 and 8, dont-use list
---------------------------

In run 7 the hook after placement loads the dont-use list before its
repair. Run 7 placed at +22.5 ps and met setup (+8.5 ps) and hold (+10.1 ps)
after the tree.

In run 8 the list is loaded before the floorplan stage, whose repair had
still sized cells up to the barred kinds. Run 8 places at +30.1 ps and meets
setup (+1.2 ps) and hold (+10.0 ps) after the tree, with 878 fewer buffers
at placement than run 7.

.. code-block:: text

   Design area 141111 um^2 81% utilization.
   worst slack max 30.13
   tns max 0.00
   u_ingress.chunk_count[35]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_R)  889.58  859.53   30.05 (MET)
   u_regs.sdus_in[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  880.45  847.58   32.87 (MET)
   u_ingress.group_lowest[96]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  879.99  845.35   34.64 (MET)

   worst slack max 1.23
   worst slack min 10.02

At placement the worst paths are hub logic: the chunk counters, the 32-bit
register counters and the first stage of the search. After the tree the worst
paths start at leg B's input ports, with about 0 ps left, because the hold
buffers added at those inputs take their setup margin.

Before and after
----------------

=========  ==========================================  ================================================  =========  ==========
run        change                                      worst path at placement                           WNS (ps)   TNS (ps)
=========  ==========================================  ================================================  =========  ==========
scratch    stock settings, eight slices                mirror search, hub spread over the corridors      -454.8     -30,035
1          hub region                                  reset pin through a bypass gate in the hub        -478.7     -19,017
2          bypass at the corner, reset bounds split    reset stage through an inverter in the hub        -128.1     -1,648
3          gates fed from outside the hub left free    leg B ``notice_valid``                            -180.3     -481
4          400-ps bound written last                   leg B westbound, weak buffers                     -116.6     -252
5          second repair pass                          mirror search, 18 levels                          +7.3       0
6          two-stage mirror search (RTL)               spine input of slice 2                            -3.6       -4
7          dont-use list after placement               (met)                                             +22.5      0
8          dont-use list from the floorplan on         chunk counter in the hub                          +30.1      0
=========  ==========================================  ================================================  =========  ==========

After the tree, run 5 was at -18.4 ps, run 6 at +0.1 ps with -8.2 ps of hold,
run 7 at +8.5 ps and run 8 at +1.2 ps, both with hold met.

The placed top of run 8 holds 26,153 cells without taps: 17,044 in the hub
strip (28.3% of its area), 7,304 in the spine, 1,408 in the gaps between
slices, 332 in the south channel, 56 in the north channel and 9 at the east
end. Of its 9,020 buffers, 8,186 are outside the hub strip.

What failed or was not checked
------------------------------

* The clock tree is the stock one. It delivers ``clk_core`` to the top's flops
  between 473 and 736 ps (4,498 sinks) and ``clk_axil`` between 561 and 612 ps
  (136 sinks). That misses the specification's 650 ps of insertion and 120 ps
  of skew. The designed trunk has not been built, and the slice budget's 60 ps
  of hub-to-slice skew is not met. The tree-stage slacks rest on this tree.
* The paths from leg B's input ports are left with about 0 ps after the tree.
* Timing the databases of runs 2 and 3 again bounded the clear pins at 0.8 of
  the period, and it also showed the bypass path from ``rst_axil_n`` to the
  AXI4-Lite slave failing by about 500 ps. The flow's figures for those runs
  do not show that path. The constraint file that each run read was not
  kept, so the two cannot be reconciled.
* From run 4 on, the data-pin bound of the reset pins is lost. The timer keeps
  only the later of the two bounds from one pin, for all its end points, and
  the run-4 order puts the clear-pin bound last. The reports of runs 4 and 8
  list only the six clear pins in the path-delay group, and a check on the
  placed top of run 8 reports the bypass paths as unconstrained. The one from
  ``rst_axil_n`` to the AXI4-Lite slave takes 1,237 ps against the 762 ps
  intended. The constraints must name the data pins without the clear pins.

  .. code-block:: text

     Startpoint: rst_axil_n (input port)
     Endpoint: u_axil.state[1]$_DFFE_PP_ (rising edge-triggered flip-flop)
     Path Group: unconstrained
       40.63 1237.23 ^ _28172_/Y (AO32x1_ASAP7_75t_R)
     (Path is unconstrained)
* Most of the bus cells (7,304 of the 9,109 outside the hub strip) sit in the
  spine and not in the side channels that the bus plan gives the leg buses. The spine's routing load has not been
  checked, because no run has been routed.
* The top is timed against the slice's abstract, and the SRAMs have
  typical-only views. The flat timing across both levels has not been run.
* Hold was repaired and checked with placement parasitics only.

Run 9
-----

The constraints now name the data pins without the clear pins, so both reset
bounds hold, and the top's rows stop 1 um from the slices, as its placement
halo already did (the floorplan check had found cells in the halo band). The
placed top loses 21 ps against run 8 and misses by 8.7 ps after the tree, on
hub-to-slice paths of the spine:

.. code-block:: text

   Endpoint                               Delay   Delay   Slack
   g_slice[5].u_slice/b_poll_slice[1] (pdcp_slice) 1404.34 1413.05   -8.71 (VIOLATED)
   g_slice[2].u_slice/b_poll_slice[1] (pdcp_slice) 1404.39 1412.80   -8.40 (VIOLATED)
   g_slice[5].u_slice/ing_desc[34] (pdcp_slice) 1424.84 1432.67   -7.84 (VIOLATED)

=========  ==============  ==============
stage      run 8           run 9
=========  ==============  ==============
place      +30.1 ps        +9.1 ps
tree       +1.2 ps         -8.7 ps
=========  ==============  ==============

The miss is within the trial bar of -48 ps and stands in ``signoff/pending``.
These paths run the whole spine and depend on the clock tree's arrival at the
slices, which the designed trunk is meant to fix.
