Hand-off views
==============

``make views`` builds the views that chip integration receives and copies
them into ``build/views`` with a ``SHA256SUMS`` list. The layouts of this
record were routed after commit ``5171351`` with flow settings that are not
committed, so each is named here by the SHA-256 of its top DEF. The routed
slice and top of layout ``81911b59`` were copied into a work folder of their
own, and the steps of ``make views`` after ``levels`` ran there (``make -o
levels views``, 1 min 43 s with two threads). ``make views-check`` then timed
the top's views in a fresh session and compared them with the sign-off's
slack-only run on the same top DEF (``slack`` and ``electrical`` pass,
verdict PARTIAL). No full sign-off report of the top existed.

Views
-----

==============================================  ===========================================================
view                                            made by
==============================================  ===========================================================
``pdcp_slice.gds``, ``pdcp_top.gds``            the layout flow
``pdcp_top_flat.gds``                           ``make flat-gds``
``pdcp_slice.v``, ``pdcp_top.v``                the final scan-stitched netlists (``6_final.v``)
``pdcp_slice.lef``, ``pdcp_top.lef``            ``abstract-slice``, ``abstract-top``
``pdcp_<level>_<corner>.lib``                   the same targets, one session a corner (slow, typical, fast);
                                                the top's on the SPEF below
``pdcp_<level>.spef``                           ``make views-spef``, extracted from ``6_final.def``
``sdc/pdcp_<level>_<mode>_<corner>.sdc``        ``make standalone-sdc``, 12 files
==============================================  ===========================================================

The top's LEF has all 808 signal pins on their edges, obstructions over the
whole die on M1 to M7, and ``VDD`` and ``VSS`` as pins on their M8 and M9
stripes (91 on M8 and 32 on M9 each). The layout tool's abstract writer had
given the supply pins on M9 only and blocked M8 and M9 over the whole die,
which covered them, so ``flow/top/abstract_supply.tcl`` rewrites both pins
from the routed top. Each Liberty view is written with the scan pins free,
as the slice's are, so one view serves both modes. The top's slow view came
out the same to the byte with and without the constraints' driving cell.

Stand-alone constraints
-----------------------

Each SDC is generated from the routed database with the working constraints
of one mode, as the sign-off reads them after the clock tree. Port budgets
are written as numbers: the budget plus the clock arrival at the register
nearest the mean arrival of the port registers, late for ``-max`` and early
for ``-min`` (outputs subtract it). The arrival depends on the corner, so
each mode has one file a corner. None of the files sources a helper or
reads a variable, and each exception keeps the reason written above it in
the working SDC. The top's file for ``func`` at the slow corner, for example,
holds::

    # Leg B, north edge
    # The budgets count from the mean clock arrival at the port registers,
    # taken at u_ingress.candidate_entry[42]$_SDFF_PP0_/CLK: 625.54 ps late and 545.173 ps early.
    set_input_delay -clock clk_core -max 1145.54 [get_ports {legb_ack_valid legb_credit ...}]

The first generator copied the layout tool's reading of an output budget. For
an output delay with a reference pin, that timer takes the register's early
arrival for setup and credits the clock path that the port's register
shares with it, while the sign-off takes the late arrival without a credit.
The slice's ``scan_out[0]`` shows it. The sign-off, in shift at the slow
corner (``timing/shift/SS/setup.rpt``, in ns)::

    0.0005   10.2572 ^ entries.expiry[1109]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   -0.0300   10.2272   clock uncertainty
    0.0000   10.2272   clock reconvergence pessimism
   -9.7500    0.4772   output external delay
              0.0376   slack (MET)

The layout tool's timer on the working SDC and the flow's SPEF, in func at
the slow corner (in ps), counts from the reference register's early arrival
(218.4 ps against 258.0 ps late) and adds a credit::

    0.377 1170.813 ^ reader_a.header_word[12]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   17.261 1158.074   clock reconvergence pessimism
 -702.400  455.674   output external delay
           15.199   slack (MET)

The generator now counts as the sign-off does. The table compares both
readings with the sign-off on the slice, in shift at the slow corner, all
timed with the sign-off's own SPEF. The first generator's reading is that
of the working SDC in the layout tool's timer.

=====================================  ===========  ===============  ================
slice, shift, slow                     sign-off     first generator  generator as now
=====================================  ===========  ===============  ================
worst setup                            +37.56 ps    +6.34 ps         +38.09 ps
largest gap on one of 662 outputs      0            31.56 ps         0.70 ps
=====================================  ===========  ===============  ================

Parasitics
----------

The flow's ``6_final.spef`` comes from the layout tool's extraction, which
differs from the sign-off's. With it, the views check read the top's fast-corner hold slack at -0.12 ps
(``u_axil.access_addr[1]`` to ``u_regs.bearer_cfg[2]``) against the
sign-off's +12.28 ps. ``make views-spef`` now extracts ``6_final.def`` of each
level as the sign-off does:

=====================  ============  ===================  ===================
top, func              sign-off      views on 6_final     views as now
=====================  ============  ===================  ===================
setup, slow            +0.17 ps      -1.19 ps             -0.36 ps
hold, fast             +12.28 ps     -0.12 ps             +12.28 ps
=====================  ============  ===================  ===================

The top's SPEF is then the sign-off's own but for its date line and its
hierarchy divider (see "The reference register and the SPEF's divider"
below), and the slice's differs only in the node numbers of 18 coupling capacitances. The
stand-alone SDC and the top's Liberty views are generated from the same
SPEF. The mean clock arrival at the top's port
registers shows the difference: the sign-off's slow-corner session takes
585.41 ps, the generator 585.36 ps on the new SPEF and 562.54 ps on
``6_final.spef``. The top's slow view changed accordingly:

==========================  ===================  ===================
insertion in the slow view  on ``6_final.spef``  on the new SPEF
==========================  ===================  ===================
``clk_core``, min to max    506.2 to 638.4 ps    530.1 to 672.8 ps
``clk_axil``, min to max    491.4 to 592.4 ps    542.7 to 590.9 ps
==========================  ===================  ===================

The slice's views stay on its ``6_final.spef``, which the top's flow and
sign-off read. On the slice the two extractions put the port registers'
clock within 1 ps of each other.

Views check
-----------

The LEF and the three Liberty views of the top read without an error, with
every port of the netlist. The timing sessions read the top netlist with the
slice views of the corner, the SPEF and the stand-alone SDC, with recovery,
removal and clock gate checks on. The tolerance is 2 ps.

=====  ======  =====  ===========  ===========  ==========
mode   corner  check  views        sign-off     difference
=====  ======  =====  ===========  ===========  ==========
func   slow    setup  -0.36 ps     +0.17 ps     -0.53 ps
func   slow    hold   +18.05 ps    +18.13 ps    -0.08 ps
func   fast    setup  +199.64 ps   +199.64 ps   0.00 ps
func   fast    hold   +12.28 ps    +12.28 ps    0.00 ps
shift  slow    setup  +280.59 ps   +280.65 ps   -0.06 ps
shift  slow    hold   +18.05 ps    +18.13 ps    -0.08 ps
shift  fast    setup  +323.77 ps   +323.78 ps   -0.01 ps
shift  fast    hold   +12.28 ps    +12.28 ps    0.00 ps
=====  ======  =====  ===========  ===========  ==========

The check passes. The worst fast-corner hold path starts at a slice output
(``g_slice[3].u_slice/a_out_data[10]``), so it rests on the slice views,
whose SRAM arcs come from typical-only views, and that figure is an
estimate. The slow-corner gaps of about 0.5 ps come from the reference
register. Nearest the mean arrival, the layout tool's timer finds
``u_ingress.candidate_entry[42]$_SDFF_PP0_/CLK`` and the sign-off
``u_ingress.data_port[106]$_DFF_P_/CLK``, and their late arrivals differ by
about as much. On the slice (its views against its own slack-only sign-off run)
the gaps were at most 0.68 ps.

The layout tool also holds the reset's asserting edge at the synchronizers'
clear pins to the 400 ps ``set_max_delay``, which the sign-off does not
time, because the cell has no check on that edge. The check lists those
paths apart and leaves them out of the comparison:
``rst_core_n`` to ``u_core_reset_sync_axil.stage_n[0]$_DFF_PN0_/RESETN``,
+255.64 ps at the slow corner and +308.56 ps at the fast one. Counted with
them, the shift-mode setup figures would stand 25.01 ps (slow) and 15.22 ps
(fast) from the sign-off's.

The same steps ran on layout ``0d8bb549``, routed later, whose top misses
setup in the sign-off's slack-only run (-73.70 ps, inside the top, on
``g_slice[0].u_reset_pipe``). Its views gave every figure within 0.09 ps of
that run's, and the check passes there too: the views reproduce the
sign-off's timing whether or not the layout meets it.

The cases in ``tests/cases/views_check`` show the check failing on a report
20 ps off, on a missing figure, on a LEF without its M8 supply pins and on an
SDC that names a missing port (``make -C tests/cases/views_check all``).

Not checked
-----------

* The full sign-off of the top, and the views against it. Run ``make
  views-check`` again once ``build/signoff/pdcp_top/report.json`` holds it.
* ``make views`` with ``levels``, from a clean build.
* The typical corner's SDC and Liberty views, which the check does not time.
* The Liberty views' arcs against the layout's own timing, and the LEF's pin
  places against the DEF's. The flat GDS was written but not read back.
* The slice's Liberty views are written on its ``6_final.spef``, the layout
  tool's extraction, as the top's sign-off reads them.

Release run
-----------

The release run of commit ``99fedd4`` (record signoff-levels) built the views
from a clean clone (top run 57, slice run 12) and ran ``make views-check``
against the top's full sign-off report of the same run. The views loaded
without error. Seven of the eight figures agree within 0.11 ps; the func
mode's setup at the slow corner does not:

.. code-block:: text

   mode   corner check   views ps  sign-off ps  difference  worst path
   func   slow   setup     +24.98       +28.04       -3.05  legb_req[14] -> u_leg_b.req_port[14]$_DFF_P_/D  FAIL
   func   slow   hold      +17.15       +17.25       -0.11
   func   fast   setup    +207.95      +207.92       +0.03
   func   fast   hold      +12.91       +12.94       -0.02
   shift  slow   setup    +305.37      +305.48       -0.11
   views_check: FAIL pdcp_top

The stand-alone SDC carries the port budgets resolved to numbers by the
layout tool's timer, which picks another register near the mean clock
arrival than the sign-off's does, and the leg B input ports then read 3.05
ps tighter, over the 2-ps tolerance. The miss stood in ``signoff/pending``
(``views-check-setup``) until the change below.

The reference register and the SPEF's divider
---------------------------------------------

On the release's top (run 57), with the sign-off's own SPEF loaded in both,
the layout tool's session ranked ``u_leg_b.queue_0[8]`` nearest the mean
clock arrival of the top's 5,764 registers (0.025 ps from it) and
``u_leg_b.out_token[7]``, the sign-off's choice, sixth (0.072 ps). Their
midway arrivals lie 0.1 ps apart, but their late arrivals 3.1 ps (619.09
against 615.95 ps), and the late arrival is what a ``-max`` budget counts
from. OpenROAD's timer, the one that the sign-off runs, picked
``out_token[7]`` on the same inputs. The generator now runs there, on the
routed DEF with the cell and block LEFs in place of the database.

The same probe found the hand-off SPEF at fault. Its header named ``/`` as
the hierarchy divider, while the flat netlist's instance names hold ``/``
(``g_column[1].u_east_b/out_bus[23]$_DFF_P_``). OpenROAD's timer then looked
those names up as hierarchy, left over a thousand of the top's nets without
parasitics (``STA-1650``) and picked yet another register
(``u_leg_b.queue_0[26]``). The sign-off's SPEF divides with ``|``. ``make
views-spef`` now writes ``|`` too, and its top SPEF equals the sign-off's but
for the date line. The layout tool read both alike, which is why the views
check had agreed on the other figures.

``make views`` on top run 60 (slice run 12) picked the sign-off's registers
(``u_ingress.entry_free[833]`` for ``clk_core`` and ``u_axil.wdata_port[6]``
for ``clk_axil``, as in the sign-off's effective constraints) and ``make
views-check`` against the same layout's slack-only sign-off run passed:

.. code-block:: text

   mode   corner check   views ps  sign-off ps  difference
   func   slow   setup     +19.02       +19.04       -0.02
   func   slow   hold      +16.96       +16.91       +0.06
   func   fast   setup    +206.48      +206.54       -0.06
   func   fast   hold       +9.56        +9.55       +0.00
   shift  slow   setup    +305.35      +305.46       -0.11
   shift  slow   hold      +16.96       +16.91       +0.06
   shift  fast   setup    +336.55      +336.58       -0.03
   shift  fast   hold       +8.58        +9.55       -0.98
   views_check: PASS pdcp_top

The shift mode's hold at the fast corner stands 0.98 ps from the sign-off's,
inside the tolerance, on the same path (``pdcp_data[114]`` to
``u_ingress.data_port[114]``); its cause was not traced.
