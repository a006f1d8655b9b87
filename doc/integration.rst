Integration
===========

``pdcp_top`` is delivered as a hard block of 676.944 x 259.2 um in ASAP7, with
six hardened ``pdcp_slice`` instances and a hub inside. It runs on
``clk_core`` at 1.05 GHz and on ``clk_axil`` at half that rate. You place it as
one macro, feed it both clocks from one source, connect its ports, and tie its
grid to your bumps on M9. Its behaviour at the ports and registers is specified
in the "Interface" chapter, and its floorplan and clocking in the
"Specification" chapter.

Deliverables
------------

The Makefile builds all views from a clean checkout of the repository. No view
is kept in the repository itself.

==========================  ================  ====================================================
view                        level             use
==========================  ================  ====================================================
GDS                         slice, top, flat  the slice alone, the top with slice references, and
                                              the merged block that you place
LEF abstract                slice, top        placement and routing above the block
Liberty                     slice, top        timing at each corner: SS (0.63 V, 100 C), typical
                                              (0.70 V, 25 C) and FF (0.77 V, 0 C)
Verilog netlist             slice, top        the final netlists, with scan stitched
SPEF                        slice, top        extracted parasitics of each level
SDC                         slice, top        one file per mode (``func`` and ``shift``)
bus plan, slice budgets     both              the "Bus plan" chapter and the "Specification"
                                              chapter, section "Slice budget"
==========================  ================  ====================================================

ASAP7 has one extraction rule set, and the timing runs use each level's single
SPEF at each corner.

Instantiation
-------------

Instantiate ``pdcp_top`` without overriding its parameters. The views are built
with ``NUM_SLICES`` = 6, which gives 28 scan chains (``SCAN_CHAINS`` =
``4 * NUM_SLICES + 4``). The block holds 1,536 SDUs and issues no handle whose
slice field is 6 or 7.

.. code-block:: systemverilog

   pdcp_top u_pdcp (
     .clk_core   (clk_modem_core),
     .clk_axil   (clk_modem_core_div2),
     .rst_core_n (rst_pdcp_core_n),
     .rst_axil_n (rst_pdcp_axil_n),
     .scan_mode  (dft_scan_mode),
     .scan_en    (dft_scan_en),
     .scan_in    (dft_pdcp_scan_in),
     .scan_out   (dft_pdcp_scan_out),
     .*
   );

The other ports keep the names of the "Interface" chapter (``pdcp_*``,
``lega_*``, ``legb_*`` and ``axil_*``).

Clocks and resets
-----------------

You provide both clocks. Divide ``clk_core`` by 2 outside the block to make
``clk_axil``, so that every rising edge of ``clk_axil`` coincides with a rising
edge of ``clk_core`` at the block's pins. The block's constraints declare
``clk_axil`` as a clock of its own on its port, with twice the period and its
first rising edge at time zero, and time the paths between the two clocks as
synchronous. A generated clock is not used, because the divider is in your
logic and no path inside the block leads from one clock port to the other. Any
offset that your tree leaves between the two pins comes off the slack of those
paths.

Both clocks enter at the southeast corner and reach the port registers on the
west edge through the block's own tree. The Liberty views carry the measured
insertion delay, which the specification limits to 650 ps on ``clk_core`` and
760 ps on ``clk_axil``. Balance your tree against it, because the port budgets
below count from the mean clock arrival at the block's port registers and not
from the clock pins.

Both resets are active low and may be asserted and released at any time. Hold
each one low for at least the minimum length given in the "Interface" chapter,
section "Minimum reset length". The block synchronizes them itself, at the
southeast corner next to the pins. Inside the block, each reset pin reaches
its synchronizers' clear pins within 400 ps. In test modes (``scan_mode``
high) the synchronizers pass the pins straight through to the flops behind
them, as far as the AXI4-Lite slave at the west edge. Change the resets only
between tests in those modes, and keep both resets high while scan shifts.

Port timing budgets
-------------------

Each figure is the specification's limit for your side of the path, counted
from the mean clock arrival at the block's port registers. For an input it is
the latest time at which the signal may arrive at the block's pin. For an
output it is the time that your logic may take after the pin, so the block's
output is stable by the clock period minus the figure.

=================  ==============  ===========  ============  ======================
ports              clock           input (ps)   output (ps)   block's output stable
=================  ==============  ===========  ============  ======================
``pdcp_*``         ``clk_core``    380          380           572 ps
``lega_*``         ``clk_core``    380          380           572 ps
``legb_*``         ``clk_core``    520          520           432 ps
``axil_*``         ``clk_axil``    860          860           1,045 ps
=================  ==============  ===========  ============  ======================

Leg B has the larger budget because its neighbor is farther from the block. The
minimum delay is 0 ps on all ports, which means that no input may change before
the mean clock arrival at the port registers. Every output is driven straight
from a flip-flop.

Pin edges
---------

The ``pdcp_*``, ``lega_*`` and ``axil_*`` ports are on the west edge, from
north to south in that order. The ``legb_*`` ports are on the west third of the
north edge. The clocks and resets are at the east end of the south edge, and
the scan ports next to them. Place PDCP, leg A and the AXI4-Lite master to the
west of the block and leg B to its north. The layers and pin counts of each
edge are in the "Specification" chapter, section "Pins".

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``). Its grid is on M8
and M9, and you feed it from your bumps on the M9 straps. The block uses all
layers from M1 to M9. Do not route your signals over it.

The static IR drop inside the block is held to 2.5% of the supply per rail,
counted from the M9 feed points, and shared between its levels (1.0% in a slice
and 1.5% at the top). Your grid's drop down to M9 comes on top of it. The SRAMs
draw an estimated 207 mW in all, which rests on typical-only SRAM views. The
logic's power will come from the testbench workload, and it has not been
measured yet.

Scan
----

The block has 28 scan chains. Each chain holds at most 2,000 flip-flops of one
clock domain. Every flip-flop is on a chain except those of the three reset
synchronizers (six in all).

===========  ===================  ============  ==============================
chains       flip-flops of        clock         length (measured, final RTL)
===========  ===================  ============  ==============================
0 to 23      slice s, chain 4s+k  ``clk_core``  1,935 or 1,936
24 to 26     the top              ``clk_core``  1,496 or 1,497
27           the top              ``clk_axil``  132
===========  ===================  ============  ==============================

=======================  ==========================================================
mode                     settings
=======================  ==========================================================
function                 ``scan_mode`` and ``scan_en`` low
shift                    ``scan_mode`` and ``scan_en`` high, both clocks at 100 MHz,
                         both resets high
=======================  ==========================================================

``scan_en`` is also the test enable of each clock gate, and gated flip-flops
shift with the rest. The block is timed in ``func`` and ``shift`` only.

Known limitations
-----------------

* The block is not signed off, and neither level has been routed. The figures
  in the "Specification" chapter are marked as planned, measured or estimates,
  and each measured one names its record in ``runs/``.
* The SRAM views are typical-only. Timing and power figures that rest on them
  are estimates, and the SRAMs are derated by 10% in timing.
* The top is timed with the slices as abstracts, so its own timing report
  leaves out the paths inside a slice. The hub-to-slice paths of all six
  places will be checked by a flat timing run across both levels, which has
  not been run.
* The clock tree built so far is the stock one. It places ``clk_core`` at the
  top's flip-flops between 473 and 736 ps, against the specification's 650 ps
  of insertion and 120 ps of skew. The Liberty views carry its insertion delay
  until the designed trunk replaces it.
* In test modes the path from ``rst_axil_n`` through the synchronizer's
  bypass to the AXI4-Lite slave takes about 1.24 ns on the placed top. The
  constraint meant to hold it to 0.8 of the core period is not applied yet.
* The top's IR-drop figure counts each slice with the power of its own
  workload run. Until that run exists, the figure is an estimate.
* The views are built for six slices only.
