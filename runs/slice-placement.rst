Slice placement
===============

Slice run A placed the early slice RTL at -105.5 ps of setup slack, with
-434,138 ps of total negative slack. Every failing path started at a
``slice_id`` pin. The top ties ``slice_id`` to a constant in each place, but
the slice is hardened once, so at its own level these pins are inputs like any
other and get the slice budget's 0.65 ns. The RTL used them directly in the
phase adder and in the slice-number compares of every hub-to-slice channel,
which fan out to the entry state, the wheel and the SRAM enables. A path from
the pin then had 0.27 ns for a compare, a wide fan-out and the state update.

To confirm that nothing else failed, run A was timed again with a scratch
constraint file that made ``slice_id`` a false path. The slice then met timing
at +59.4 ps with no failing endpoint. That file served the diagnosis only. A
false path there would hide a real input of the abstract, and the top would
time the slice against a model that does not match it.

The fix is in the RTL. The slice flops ``slice_id`` at its input
(``slice_id_q``), and every compare and the phase adder take the flop. The
input path is now a pin to one flop. The pins are constant, so the flop holds
the right value from the first clock edge, long before the core reset ends,
and no behaviour changes. No timing exception is needed.

Lines from the reports
----------------------

Run A, placement, the worst path (some of its lines left out):

.. code-block:: text

   worst slack max -105.49
   tns max -434137.53

   Startpoint: slice_id[1] (input port clocked by clk_core)
   Endpoint: entries.state[32]$_SDFFE_PP0P_
                           650.00  650.00 v input external delay
        1    5.51   28.35   10.29  660.29 v slice_id[1] (in)
        1    2.12   23.30   24.89  736.59 v remap9881/Y (XNOR2x1_ASAP7_75t_SL)
       16   16.97   28.41   13.39  865.18 v rebuffer5309/Y (INVx8_ASAP7_75t_SL)
                  16.97    0.03 1002.62 ^ entries.state[32]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_SL)
                                -105.49   slack (VIOLATED)

Run A with the scratch false path:

.. code-block:: text

   worst slack max 59.39
   tns max 0.00

Run B, placement, the worst endpoint of each kind of path:

.. code-block:: text

   b_rep_drop (output)                   220.00  165.07   54.93 (MET)
   wheel.group_busy[9]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_SL)  896.40  839.12   57.28 (MET)
   a_ack_hit$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_SL)  886.25  810.03   76.22 (MET)
   timers.macro/wd_in[185] (fakeram7_64x256)  872.40  767.48  104.92 (MET)

The output path is a flop's QN, an inverter and the port buffer, against the
220 ps left by the 0.25-ns output budget and the uncertainty. The flop-to-flop
path is the wheel's ``group_busy`` update, 12 to 15 levels of AO and OA cells.
The input path ends at ``a_ack_hit``, the compare against ``slice_id_q``.

Final RTL, placement and tree:

.. code-block:: text

   scan_out[0] (output)                  220.00  162.90   57.10 (MET)
   worst slack max 57.10
   tns max 0.00

   worst slack max 21.30
   worst slack min 10.03

Before and after
----------------

===========================  ============  ============  ==============
figure                       run A         run B         final RTL
===========================  ============  ============  ==============
setup WNS, placement         -105.5 ps     +54.9 ps      +57.1 ps
setup TNS, placement         -434,138 ps   0             0
setup WNS, tree                            +26.5 ps      +21.3 ps
hold WNS, tree                             +10.0 ps      +10.0 ps
cells, placed, without taps  48,578        45,632        45,993
buffers, placed              2,951         2,338         2,261
SLVT share, placed           15.9%         5.2%          3.7%
utilization, placed          65%           65%           65%
===========================  ============  ============  ==============

Run A also carries about 2,900 more cells and three times the SLVT share of
run B, most likely because the repair sized and buffered the ``slice_id``
cones. The two runs differ in other early RTL as well, and the share of each
cause was not measured.

What was not checked
--------------------

* No run has been routed. The slacks use placement parasitics, and paths into
  the SRAMs use typical-only views, so they are estimates.
* Hold has been repaired and checked with placement parasitics only.
* The slice's placed netlist of the final RTL was proved equal to its RTL. The
  netlist after the tree was not checked.
* The slice's internal clock insertion and skew were not reported.
