ECO 1 on the released top
=========================

Release 1.2 adds two read-only counters, ``NOTICES_A`` (0x030) and
``NOTICES_B`` (0x034), and the revision field ``ID[15:8]`` = 1 (interface
specification, section Registers). The change was made as a functional ECO
on the routed top of release 1.1. The released RTL, constraints and flow
scripts are unchanged, and the change to the RTL, the reference model and
the testbench stands in ``eco/`` as patches that ``make eco1-src`` applies
to a copy in ``build/eco1/src``.

Release 1.1 still rebuilds from this checkout. ``make slice top`` from an
empty build folder gave the release's databases again
(``scripts/compare_builds.py`` against the build of the release run of
commit ``27284c7``):

.. code-block:: text

   compare_builds: SAME 1_2_yosys.v (byte for byte)
   compare_builds: SAME 6_final.odb (byte for byte)
   compare_builds: SAME 6_final.def (byte for byte)
   compare_builds: SAME 6_final.v (byte for byte)
   compare_builds: SAME 6_final.gds (equal but for the GDS dates)
   compare_builds: 8 of 8 equal
   compare_builds: SAME pdcp_top_flat.gds (equal but for the GDS dates)

The same held for the slice (12 of 12 files). A GDS stream carries the
time of writing in its library and cell headers, and the script sets those
fields to zero before it compares. It fails on a GDS with one byte changed
beyond the header (``compare_builds: DIFF 6_final.gds (differ)``, exit 1).

The stage
---------

``make top-eco1`` runs the stage on ``base/6_final.odb`` and writes the
flow variant ``eco1`` beside the release's results:

#. The patched RTL is synthesized with the top's own script and settings
   (``1_2_yosys.v`` of ``eco1``, 20,834 cells against 20,484).
#. ``scripts/eco_cone.py`` takes the fan-in cones of the 64 new registers
   from that netlist, down to registers of the release: 64 flops and 203
   gates. The cones end at three released registers, the two
   ``notice_valid`` flops of the legs and the hub's last reset stage.
#. ``flow/top/eco1.tcl`` adds those cells, with each flop swapped for its
   scan flop, and builds the read term by hand (74 cells). The released
   read multiplexer gives 0 at 0x030, 0x034 and in ``ID[15:8]``, so the new
   fields are ORed into the next value of ``access_rdata``, gated by a
   request not yet answered and out of reset. Synthesis restructures the
   whole read multiplexer, so its own version of that logic could not be
   taken without removing released cells. Each released register that the
   new cells read gets a buffer of its own beside it (15).
#. The counters are placed around the register block and the read term
   beside ``access_rdata``. Filler cells are removed only in a 12-um square
   around each group and 2 um around each source buffer, every released
   cell is locked, and the new cells are legalized into the freed sites.
#. Each new flop takes its clock from the nearest leaf buffer of the core
   clock's tree that drives the register block, four new flops at most on
   a buffer (17 buffers), and its scan enable from the nearest scan flop.
   The 64 flops are stitched into the top's own chain after
   ``u_regs.access_rdata[16]``, before ``u_regs.freed_dropped[15]``.
#. The nets whose pins changed are routed again (434), and the rows filled.
#. ``flow/top/eco1_timing.tcl`` times the function mode, then the shift
   mode, each in a session of its own with ``scan_en`` and ``scan_mode``
   held as the sign-off holds them, on the open extraction. It repairs
   only the new cells and nets, every released cell and net being kept as
   it is, in rounds that route and extract again.
#. The flow's final stage writes ``eco1/6_final.*``, and ``make top-eco1``
   merges the slices into ``build/flat/pdcp_top_eco1_flat.gds``.

The first insertion read setup at -646.5 ps in the function mode at the
slow corner. Leg B's ``notice_valid`` flop stands by the north edge, about
200 um from the register block, and drove the new gates' wire itself, with
a slew of 553 ps at its output. The source buffers cured that (-467.3 ps),
and the repair closed the rest of the new carry chains:

.. code-block:: text

   eco1: func slow before: setup -467.3 ps (ECO paths -467.3), hold 16.5 ps (ECO paths 55.8)
   eco1: func slow round 1: setup -4.7 ps (ECO paths -4.7), hold 16.6 ps (ECO paths 55.6)
   eco1: func slow round 2: setup 5.0 ps (ECO paths 5.0), hold 16.9 ps (ECO paths 55.7)
   eco1: func slow round 3: setup 9.2 ps (ECO paths 9.2), hold 16.8 ps (ECO paths 48.4)
   eco1: func fast round 3: setup 199.4 ps (ECO paths 388.8), hold 10.5 ps (ECO paths 12.2)
   eco1: func added 164 cells in its repair, 520 new cells in all
   eco1: func, 0 paths from the reset ports through a new cell
   eco1: shift needs no repair in round 1
   eco1: shift, 0 paths from the reset ports through a new cell

The fourth round changed nothing. The shift mode, timed alone, needed no
repair. No new cell lies on a path from ``rst_core_n`` or ``rst_axil_n``,
in either mode, so the repair spent nothing on the reset's test-mode bound
through the synchronizers. The released ECO stage (``flow/common/eco.tcl``)
is unchanged and still reads that bound at the function's period.

A first sign-off run of the layout failed ``structure``: Yosys refused the
netlist because a new cell and a new net had the same name
(``eco1_read_a0``). The new nets are now named ``eco1_net_*``, and the
layout did not otherwise change.

Cells added
-----------

==================  =====  =============================================  ==============================
group               cells  where (um)                                     cells used
==================  =====  =============================================  ==============================
counter flops          64  x 21.5 to 30.2, y 34.0 to 42.4                 SDFHx1
counter gates         203  x 19.3 to 30.8, y 34.0 to 43.5                 OA211x2, INV, AND2, NAND2, ...
read term              74  x 18.2 to 25.3, y 34.6 to 41.9                 OAI22x1, OR2x2, AND4x1, NAND3
source buffers         15  beside their registers, x 3.4 to 38.0,         BUFx4f, one BUFx12f at leg B's
                           y 15.7 to 230.0                                notice flop
repair                164  along the new wires, most on leg B's notice    BUFx3 (142), BUFx2, BUFx6f
                           wire from y 230 down to the register block
==================  =====  =============================================  ==============================

The insertion removed 1,318 filler cells to make room. Each repair round
then takes every filler cell out and fills the rows again, as the
legalizer needs. Compared by cell and place with the release's
``6_final.def``, 527 filler cells of the release are gone and 281 new ones
stand in the gaps, all within 16 squares of 10 um around the new cells.
Everywhere else the rows hold the release's filler cells. The frozen
check of the sign-off command compared the layout with the release's
``6_final.def`` (``build/signoff/eco1-quick``):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 115 s
   cells_added 520, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 690

Before and after
----------------

Sign-off figures (``signoff run ... --only``, the release's from its
release run) and flat timing (``scripts/flat_timing.py`` with the slice of
the release run):

==========================================  ===============  ================
figure                                      release 1.1      after the ECO
==========================================  ===============  ================
top setup, func, slow                       +19.0 ps         +9.1 ps
top hold, func, fast                        +9.6 ps          +9.8 ps
top clock skew (own registers)              114.8 ps         115.0 ps
top port skew                               31.7 ps          31.0 ps
flat setup, func, slow                      +19.0 ps         +9.1 ps
flat hold, func, fast                       +9.1 ps          +9.0 ps
``clk_core`` insertion, slow                511.1 to 626.0   511.1 to 626.2
``clk_core`` skew across both levels        114.9 ps         115.1 ps
hub-to-slice mean offset, slow              15.2 ps          14.5 ps
worst slice place, setup margin             +31.8 ps         +31.0 ps
clock sinks of ``clk_core``                 52,264           52,328
==========================================  ===============  ================

The worst setup path after the ECO is the new counter's carry chain, from
``u_leg_b.notice_valid`` to ``u_regs.notices_b[31]``. The new sinks moved
the latest core clock arrival by 0.2 ps.

Proofs
------

The ECO'd netlist is proved equal to the patched RTL by the equivalence
tool (``make equiv-eco1``, 13 s, exit 0: ``Verdict: EQUIVALENT``), and
the sign-off command's ``equiv`` (against the patched synthesis) and
``rtl`` checks passed on it.

What was not checked here
-------------------------

The release run of commit ``f7da929`` gave ``SIGNOFF PASS pdcp_top_eco1``
with every check of the command, and the project's checks passed on the
ECO'd top (record signoff-levels). Further DRC draws on the ECO'd layout
then held every one of the top's 1,768 windows, with no marker (same
record). The bench patch's
intermediate versions were not run one by one, and no gate-level run of the
patched bench was made outside the sign-off command's own.
