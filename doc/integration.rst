Integration
===========

``pdcp_top`` is delivered as a hard block of 676.944 x 259.2 um in ASAP7, with
six hardened ``pdcp_slice`` instances and a hub inside. It runs on
``clk_core`` at 1.05 GHz and on ``clk_axil`` at half that rate. You place it as
one macro, feed it both clocks from one source, connect its ports, and connect
your grid to its straps on M8 and M9. Its behaviour at the ports and registers
is specified in the "Interface" chapter, and its floorplan and clocking in the
"Specification" chapter.

Release 1.3
-----------

After a core reset falls, the AXI4-Lite port refuses new transfers one
``clk_axil`` edge later than in release 1.2 (see the "Interface" chapter,
section What each reset does). Both levels were laid out again. The block's
outline, pins, pin order and ports are those of release 1.2, so you can
replace a release 1.2 block with it in place. Every view is new.

Deliverables
------------

``make views`` builds every view from a clean checkout of the repository and
copies it into ``build/views`` with a list of SHA-256 sums. No view is kept in
the repository itself.

==================  ================  ==========================================================
view                level             use
==================  ================  ==========================================================
GDS                 slice, top, flat  the slice alone, the top with slice references, and the
                                      merged block that you place (``pdcp_top_flat.gds``)
LEF abstract        slice, top        ``pdcp_top.lef`` places and routes the block in your
                                      floorplan, with its pins and its supply pins on M8 and M9
Liberty             slice, top        timing at three corners: slow (0.63 V, 100 C), typical
                                      (0.70 V, 25 C) and fast (0.77 V, 0 C)
Verilog netlist     slice, top        the final netlists, with scan stitched
SPEF                slice, top        extracted parasitics of each level
SDC                 slice, top        stand-alone constraints, one file per mode (``func`` and
                                      ``shift``) for each level, which read no project script
bus plan, budgets   both              the "Bus plan" chapter and the "Specification" chapter,
                                      section "Slice budget"
==================  ================  ==========================================================

ASAP7 has one extraction rule set, so each level has one SPEF for every
corner. The top's Liberty views time the block as one cell, with the slices
inside it.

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

Both clocks must come from one source. Divide ``clk_core`` by 2 outside the
block to make ``clk_axil``, so that every rising edge of ``clk_axil``
coincides with a rising edge of ``clk_core`` at the block's pins. The block's
constraints declare ``clk_axil`` as a clock of its own on its port, with twice
the period and its first rising edge at time zero, and time the paths between
the two clocks as synchronous. No path inside the block leads from one clock
port to the other, so a generated clock is not used. Any offset that your tree
leaves between the two pins comes off the slack of those paths. The top's
worst slacks are +19.3 ps for setup and +10.1 ps for hold, timed with the
slices' Liberty views (record release-1.3).

Both clocks enter at the southeast corner and reach the port registers on the
west edge through the block's own tree. The flat timing of top run 74 with
slice run 18 measures this insertion delay (record release-1.3):

============  ======  ==================  ==========  =========  ======
clock         corner  insertion (ps)      mean (ps)   skew (ps)  limit
============  ======  ==================  ==========  =========  ======
``clk_core``  slow    501.2 to 579.8      545.8       78.6       650 ps
``clk_axil``  slow    543.1 to 576.8      561.5       33.7       760 ps
``clk_core``  fast    328.1 to 409.4      377.7       81.3
``clk_axil``  fast    349.1 to 395.9      386.2       46.8
============  ======  ==================  ==========  =========  ======

Balance your tree against this insertion delay, because the port budgets below
count from the mean clock arrival at the block's port registers and not from
the clock pins.

Both resets are active low and may be asserted and released at any time,
without regard to either clock. The block synchronizes them itself, at the
southeast corner next to the pins. Hold ``rst_core_n`` low for at least 32
``clk_core`` cycles and ``rst_axil_n`` for at least 16 ``clk_axil`` cycles, as
the "Interface" chapter, section "Minimum reset length", requires. The clocks
must run during that time. Inside the block, each reset pin reaches its
synchronizers' clear pins within 400 ps. In test modes (``scan_mode`` high)
the synchronizers pass the pins straight through to the flops behind them, as
far as the AXI4-Lite slave at the west edge, within 0.8 of the core period.
Change the resets only between tests in those modes, and keep both resets high
while scan shifts.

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

The block has one supply (``VDD``) and one ground (``VSS``). Its supply pins
are the straps of the top's grid on M8 and M9, where you connect your grid:

=====  ===================================================================
layer  straps
=====  ===================================================================
M9     1.6-um VDD and VSS straps about 23 um apart across the whole block,
       and a 0.48-um VDD and VSS pair over the middle of each slice column
       (32 shapes of each supply in all)
M8     a 1.6-um VDD and VSS pair along the middle of each channel and of the
       spine, and more in the hub strip at the west end
=====  ===================================================================

Below M8, the top's own rows have M1 and M2 rails and M5 straps 5.4 um apart.
Each slice has M1 and M2 rails, M5 straps and its own M6 straps (0.288 um wide,
5.4 um apart, 21 of each supply), which via stacks tie to the M9 straps that
cross them. You find the grid in ``flow/top/pdn.tcl`` and
``flow/slice/pdn.tcl``. The block uses every layer from M1 to M9, so do not
route your signals over it.

The sign-off measures the power at the typical corner with the activity of
the testbench's sustained workload. In release 1.3 a slice draws 71.7 mW
and the block 453.0 mW in all, that is about 650 mA at 0.70 V (release run
of slice run 18 and top run 74, record signoff-levels). The SRAMs' share
rests on their typical-only
views, so both figures are estimates.

The static IR drop limit is 2.5% of the supply on each rail. Inside the block
the drops of its two levels add at a slice's cells, so the limit is shared out
between them. The table gives each level's share and the drop that the
sign-off measured with ideal supplies at the level's own pins:

=====  ===============================  ======  ===============  ===============
level  measured from                    share   VDD              VSS
=====  ===============================  ======  ===============  ===============
slice  its M6 pins                      1.0%    0.48%            0.60%
top    the M9 straps to the slice pins  1.5%    0.81%            0.89%
=====  ===============================  ======  ===============  ===============

The figures come from the release run of slice run 18 and top run 74
(record signoff-levels). The drop of your grid down to the block's M9 straps comes on
top of these and is not part of the 2.5%.

Scan
----

The block has 28 scan chains. Each chain holds at most 2,000 flip-flops of
one clock domain. Every flip-flop is on a chain except those of the three
reset synchronizers (six in all). The flip-flop counts of release 1.3 below
come from the flat timing of slice run 18 and top run 74, which counts the
registers on each clock.

===========  ===================  ============  ==============================
chains       flip-flops of        clock         flip-flops
===========  ===================  ============  ==============================
0 to 23      slice s, chain 4s+k  ``clk_core``  7,764 a slice
24 to 26     the top              ``clk_core``  5,826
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
shift with the rest. A shift simulation of the routed netlists of slice run
18 and top run 74 passes a pattern through each of the 28 chains (record
signoff-levels).
The block is timed in ``func`` and ``shift`` only, and no capture mode or
test pattern is delivered.

What you provide
----------------

* ``clk_core`` at 1.05 GHz and ``clk_axil`` divided from it by 2, from one
  source, with your tree balanced to the block's insertion delay.
* Both resets, each held low for at least its minimum length.
* Inputs that arrive within the port budgets above and outputs taken within
  them. The budgets assume a driver no weaker than ``BUFx4_ASAP7_75t_R`` at
  each input and a load of 4 fF at each output.
* ``scan_mode`` and ``scan_en`` low in function, and a test controller that
  shifts the 28 chains at 100 MHz.
* Your grid on the block's M8 and M9 straps, with its own drop down to them
  kept within your budget.
* A place for the block as one macro, with no routing over it.

Known limitations
-----------------

* The SRAM views are typical-only. Timing and power figures that rest on them
  are estimates, and the SRAMs are derated by 10% in timing.
* The DRC deck samples windows: 354 of the top's 1,768 and 51 of the
  slice's 252 in each run. Record signoff-levels gives the draws of release
  1.2, which together hold every window of both levels, none with a
  marker.
* The views are built for six slices only.
