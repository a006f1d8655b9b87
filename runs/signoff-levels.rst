Sign-off of both levels
=======================

Release 1.3
-----------

Release 1.3 is signed off from commit ``4ba49ee``. ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` ran in a fresh clone of it
(``/work/rel14``, beside the project's folder, so that the ``lock`` check
compared the locked files) with an empty build folder, from 00:52 to 03:23
on eight threads, while DRC draws of the slice shared the machine for its
first 45 minutes. It rebuilt slice run 18 and top run 74; their
``6_final.def`` and ``6_final.v`` have the same SHA-256 as the project
folder's runs. Both levels passed the whole sign-off under the release
bars:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 280 s
   PASS  lvs          7 of 7 items passed, 376 s
   PASS  ir           2 of 2 items passed, 1862 s
   PASS  drc          3 of 3 items passed, 2012 s
           note: the deck ran on 51 of the die's 252 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2305 s
           note: survivor 25 (all): rtl/pdcp_slice_wheel.sv:146: wheel.direct_bit[172] stuck at 0
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=42563 die_area_um2=22841 core_area_um2=22730 cell_area_um2=6745.3 wire_length_um=5.921e+05 power_mw=71.692 period_ns=0.9524 setup_slack_ns=0.027219 hold_slack_ns=0.010097
   SIGNOFF PASS pdcp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  slack        42 of 42 items passed, 289 s
   PASS  bench        16 of 16 items passed, 1079 s
   PASS  ir           2 of 2 items passed, 1399 s
   PASS  gatesim      24 of 24 items passed, 1529 s
   PASS  mutants      2 of 2 items passed, 3440 s
           note: survivor 19 (all): rtl/pdcp_sram_64x256.sv:12: g_slice[0].u_slice.entries.a_notice_picker.clk_core stuck at 1 at pin clk of g_slice[3].u_slice.timers.macro
           note: survivor 93 (control): rtl/pdcp_hub_leg.sv:303: bit 0 of a constant inverted in '(head_beats == 10'd0) ? DRAIN : RUN', in the logic of u_leg_b.state (Yosys's $mux, pin B, bit 0 of 2)
           note: survivor 97 (control): rtl/pdcp_slice_reader.sv:167: g_slice[3].u_slice.reader_b.data_go stuck at 1 as the condition of 'if (data_go) begin', in the logic of g_slice[3].u_slice.reader_b.chunk_first
   PASS  drc          3 of 3 items passed, 4305 s
           note: the deck ran on 354 of the die's 1768 windows; --seed draws others
   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=20705 die_area_um2=1.7602e+05 core_area_um2=1.74e+05 cell_area_um2=5671.2 wire_length_um=9.7688e+05 power_mw=453.05 period_ns=0.9524 setup_slack_ns=0.019343 hold_slack_ns=0.010072
   SIGNOFF PASS pdcp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks then ran on the rebuilt layouts, and all passed; the
run ended without a failed step:

.. code-block:: text

   views_check: PASS pdcp_top
   flat_timing: PASS
   SCAN SHIFT PASS            (pdcp_slice, then pdcp_top)
   GATE LATENCY PASS
   sim-4state: 4 passed, 0 failed
   sim-4state-gate: 4 passed, 0 failed
     PASS slice utilization at the start of placement: 63.0% (at most 63%)
     PASS widest top channel: 11.9 um (at most 12 um)
     PASS SLVT share, both levels flat: 5.6% (at most 35%)
     PASS placed cells, both levels flat: 337626 (at most 708000)
     PASS clk_core skew across both levels, func_slow (ps): 78.6 (at most 120)
     PASS hub-to-slice mean offset, func_slow (ps): 18.3 (at most 60)
   targets: 6 checks, 0 failed items

The slice meets setup by 27.2 ps and hold by 10.1 ps, and the top by 19.3 ps
and 10.1 ps, with the slices' Liberty views; every figure agreed with
``runs/signoff.csv`` within 2%. The static drop is 0.48% (VDD) and 0.60%
(VSS) at the slice's M6 pins against 1%, and 0.81% and 0.89% at the top
against 1.5%. The block draws 453.0 mW at the typical corner, each slice
counted with its own run's 71.7 mW (an estimate, since the SRAMs have
typical-only views). Flat timing: core clock insertion 501.2 to 579.8 ps,
skew 78.6 ps, flat setup +30.3 ps (``legb_ack[5]``), flat hold +10.0 ps
(``u_free.captured_handle[3]`` into a scan input of ``u_leg_a``), and the
slice budget's worst margin at the six places +72.1 ps setup and +31.8 ps
hold. The mutant draws left the same survivors as the first run.

Survivor 25 of the slice was read in the RTL; no run has shown its
difference. The wheel queues an SDU straight away (``direct``), without
writing it into the wheel, when the expiry tick has come by the cycle
after the allocation. With the mutant such an SDU in entry 172 is neither
written nor queued. If it goes live within that tick, the live-time check
of the tick counter (``live_expire``) still expires it; if it is still
filling when the tick moves on, its timer never frees it, and the legs'
reports free it as delivered. No test of the bench puts such an SDU in
entry 172, so this is a gap in the bench: a test that gives every entry of
a slice that case is not written.

The figures had been renewed before by a whole run of the slice with
``--record`` on slice run 18 (SIGNOFF PASS, 28 passed), and by a run of
the top with ``--record`` on top run 74 of the checks that produce them
(bench, size, placement, routing, power, parasitics, slack, electrical,
sdc, constrained, exceptions, levels and goals, all passed). A first such
top run, made while the slice's run under ``build/signoff`` was a partial
one, failed levels (``no run of its own has judged this GDS``) and
counted the slices without their power (22.9 mW); it was repeated after
the whole slice run.

DRC draws of slice run 18
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/pdcp_slice.toml --only drc --seed N`` ran on slice
run 18 in the project's folder, one draw at a time on three threads, with
the seeds used for slice run 17. ``scripts/drc_union.py`` counted the
windows of the passing draws, the whole run with ``--record`` (first row,
the default draw, which the release run draws too) included:

======  =======  =====  ======  =======
seed    windows  union  result  seconds
======  =======  =====  ======  =======
-       51       51     pass    2,009
18915   51       93     pass    1,295
20854   51       119    pass    1,080
24485   51       141    pass    1,340
1831    51       153    pass    1,070
18171   51       164    pass    1,057
======  =======  =====  ======  =======

164 of the slice's 252 windows lie in a passing draw, and 88 in none. No
draw of top run 74 ran beyond the release run's.

Release 1.3, first run
----------------------

An earlier release run signed off release 1.3 from commit ``d59a47e``, with
the slice's floorplan that started it at 63.6%. ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` ran in a fresh clone of it
(``/work/rel13``, beside the project's folder, so that the ``lock`` check
compared the locked files) with an empty build folder, from 18:03 to 20:36
on eight threads, while DRC draws of the slice shared the machine. It
rebuilt slice run 17 and top run 72; their ``6_final.def`` and
``6_final.v`` have the same SHA-256 as the project folder's runs. Both
levels passed the whole sign-off under the release bars:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 362 s
   PASS  slack        36 of 36 items passed, 320 s
   PASS  drc          3 of 3 items passed, 1906 s
           note: the deck ran on 51 of the die's 252 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2217 s
           note: survivor 25 (all): rtl/pdcp_slice_wheel.sv:146: wheel.direct_bit[172] stuck at 0
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=42563 die_area_um2=22841 core_area_um2=22500 cell_area_um2=6726.5 wire_length_um=5.8538e+05 power_mw=71.691 period_ns=0.9524 setup_slack_ns=0.022232 hold_slack_ns=0.009927
   SIGNOFF PASS pdcp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  slack        42 of 42 items passed, 258 s
   PASS  ir           2 of 2 items passed, 1474 s
   PASS  gatesim      24 of 24 items passed, 1881 s
   PASS  mutants      2 of 2 items passed, 3450 s
           note: survivor 19 (all): rtl/pdcp_sram_64x256.sv:12: g_slice[0].u_slice.entries.a_notice_picker.clk_core stuck at 1 at pin clk of g_slice[3].u_slice.timers.macro
           note: survivor 93 (control): rtl/pdcp_hub_leg.sv:303: bit 0 of a constant inverted in '(head_beats == 10'd0) ? DRAIN : RUN', in the logic of u_leg_b.state (Yosys's $mux, pin B, bit 0 of 2)
           note: survivor 97 (control): rtl/pdcp_slice_reader.sv:167: g_slice[3].u_slice.reader_b.data_go stuck at 1 as the condition of 'if (data_go) begin', in the logic of g_slice[3].u_slice.reader_b.chunk_first
   PASS  drc          3 of 3 items passed, 4499 s
           note: the deck ran on 354 of the die's 1768 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=20837 die_area_um2=1.7602e+05 core_area_um2=1.74e+05 cell_area_um2=5609.3 wire_length_um=9.8039e+05 power_mw=453.32 period_ns=0.9524 setup_slack_ns=0.019483 hold_slack_ns=0.010875
   SIGNOFF PASS pdcp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks then ran on the rebuilt layouts, and all but the
targets passed:

.. code-block:: text

   views_check: PASS pdcp_top
   flat_timing: PASS
   scan_shift: pdcp_slice: 4 chains, 7764 flops
   SCAN SHIFT PASS
   scan_shift: pdcp_top: 28 chains, 52542 flops
   SCAN SHIFT PASS
   GATE LATENCY PASS
   sim-4state: 4 passed, 0 failed
   sim-4state-gate: 4 passed, 0 failed
   targets: utilization
     FAIL slice utilization at the start of placement: 63.6% (at most 63%)
          6092 um2 of cells and 8227 um2 of 7 macros over 22500 um2 of core, from build/flat/views/pdcp_slice_floorplan.def
   targets: 6 checks, 1 failed items
   make signoff: exit 2

The slice starts at 63.6% against the requirements' 63%, because the
outline limit of 22,850 um2 holds and the logic of release 1.3 is about 4%
larger than that from which the outline was derived; at 63% the slice was
23,130 um2 (record release-1.3). The targets' other five checks passed:
top channels 11.9 um at most, an SLVT share of 7.9%, 336,409 placed cells
flat, a read latency of 14 cycles in every slice, and the flat clock
(insertion 527.7 to 618.0 ps, skew 90.3 ps, hub-to-slice offset 13.4 ps).
CI's floorplan check fails the same miss at placement (65.4% placed,
against 61 to 65), and ``signoff/pending`` now lists it for that check
alone (key ``floorplan-pdcp_slice:placed_utilization``); the release run
ran with an empty pending list.

The slice meets setup by 22.2 ps and hold by 9.9 ps, and the top by 19.5 ps
and 10.9 ps, with the slices' Liberty views; every figure agreed with
``runs/signoff.csv`` within 2% (record passed 20 and 21 figures). The
static drop is 0.40% (VDD) and 0.37% (VSS) at the slice's M6 pins against
1%, and 0.93% and 0.82% at the top against 1.5%. The block draws 453.3 mW
at the typical corner, each slice counted with its own run's 71.7 mW (an
estimate, since the SRAMs have typical-only views). The top's mutant draw
left survivors 19, 93 and 97, the same mutants at the same sites as release
1.2's draw; 93 is proved equivalent by induction in CI on this RTL (record
signoff-function), and 19 and 97 rest on the reasoning recorded there.
Survivor 25 of the slice is not analysed.

The slice's figures had been renewed before by a whole run without the
release bars and with ``--record`` on slice run 17 (SIGNOFF PASS, 28
passed), and the top's by a run with ``--record`` on top run 72 of the
checks that produce them (bench, size, placement, routing, power,
parasitics, slack, electrical, sdc, constrained, exceptions, levels and
goals, all passed). A release refuses to record.

An earlier release run, of commit ``3768937``, failed the slice's outline
goal (23,130 um2 against 22,850) and its record, since the floorplan then
sized the slice at 63%.

DRC draws of slice run 17
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/pdcp_slice.toml --only drc --seed N`` ran on slice
run 17 in the project's folder, one draw at a time on three threads, with
the seeds chosen for release 1.2's layout. ``scripts/drc_union.py`` counted
the windows of the passing draws, the release run's own draw (first row) included:

======  =======  =====  ======  =======
seed    windows  union  result  seconds
======  =======  =====  ======  =======
-       51       51     pass    1,906
18915   51       93     pass    1,331
20854   51       118    pass    1,234
24485   51       141    pass    1,469
1831    51       154    pass    1,242
18171   51       165    pass    1,142
======  =======  =====  ======  =======

165 of the slice's 252 windows lie in a passing draw, and 87 in none. No
draw of top run 72 ran beyond the release run's 354 of 1,768 windows.

Release 1.2
-----------

Release 1.2 was signed off from one commit, ``f7da929``: ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` ran in a fresh clone of it with an
empty build folder. It rebuilt the slice and the released top, byte for byte
as release 1.1 (GDS files apart from their dates, ``scripts/compare_builds.py``
against the build of release 1.1's run), ran the ECO stage, whose layout came
out byte for byte as the one that the DRC draws below read, and ran the
sign-off command for ``pdcp_slice``, ``pdcp_top`` (release 1.1, as frozen)
and ``pdcp_top_eco1``, then the project's checks on the ECO'd top.

.. code-block:: text

   SIGNOFF PASS pdcp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pdcp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  slack        42 of 42 items passed, 147 s
   PASS  frozen       5 of 5 items passed, 148 s
   PASS  drc          3 of 3 items passed, 2291 s
           note: the deck ran on 354 of the die's 1768 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pdcp_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   views_check: PASS pdcp_top
   flat_timing: PASS
   scan_shift: pdcp_top: 28 chains, 52416 flops
   SCAN SHIFT PASS
   GATE LATENCY PASS
   sim-4state: 4 passed, 0 failed
   sim-4state-gate: 4 passed, 0 failed
   targets: 6 checks, 0 failed items
   make signoff: exit 0 after 7670 s

The slice took 1,271 s, the released top 2,280 s and the ECO'd top 2,291
s, on eight threads, while CI and DRC draws shared the machine. The slice
meets setup by 25.0 ps and hold by 10.2 ps, and the released top keeps its
figures of release 1.1 (``record`` passed 20 and 21 figures).

The ECO'd top meets setup by 9.1 ps at the slow corner, on the new counter's
carry chain from ``u_leg_b.notice_valid`` to ``u_regs.notices_b[31]``, and
hold by 9.8 ps at the fast corner. The frozen check found 520 cells added,
none moved, removed or resized, and 690 nets routed again, within the
goals. The static drop is 0.91% against 1.5%, and the block draws 453.8 mW
at the typical corner, each slice counted with its own run's 71.8 mW (an
estimate, since the SRAMs have typical-only views). The flat timing of the
ECO'd top with the slice reads setup +9.1 ps and hold +9.0 ps, the core
clock's insertion 511.1 to 626.2 ps with a skew of 115.1 ps, and the
hub-to-slice offset 14.5 ps. The targets read 328,128 placed cells flat and
an SLVT share of 8.9%.


DRC in every window of release 1.2
----------------------------------

The DRC deck of the sign-off command checks a fifth of a die's 10-um windows
in one run, drawn by its seed. ``signoff run CONFIG --only drc --seed N``
ran further draws, each with its own ``--out``, three deck runs at a time
and two draws side by side, at a low priority beside the other runs.
``scripts/drc_union.py`` places each window file that a draw wrote on the
die's grid and counts the union of the windows in passing draws.

The seeds were chosen ahead of the runs: the draw's rule, read from the
sign-off command's installed source, favours windows with many signal
wires, so that the sparse windows over the SRAMs come up only in a few
seeds among thousands. The draws of 40,000 seeds at the slice and 30,000 at
the top were computed from each layout's wires, and the seeds were taken
greedily, each adding the most windows that no earlier seed held. The
union below is counted from the files that the draws wrote, and it agreed
with the computed draws in every window.

Slice
~~~~~

The slice is unchanged since release 1.1 (slice run 12). Its 24 draws hold
every one of its 252 windows, and none found a marker:

======  =======  =====  ======  =======
seed    windows  union  result  seconds
======  =======  =====  ======  =======
18915   51       51     pass    692
0       51       95     pass    735
20854   51       122    pass    560
24485   51       146    pass    621
1831    51       159    pass    581
18171   51       171    pass    623
21634   51       180    pass    592
19118   51       188    pass    601
17315   51       195    pass    783
16572   51       201    pass    809
25672   51       207    pass    758
7804    51       212    pass    766
8695    51       217    pass    1,300
36689   51       222    pass    1,263
13965   51       226    pass    1,806
13248   51       230    pass    1,844
596     51       233    pass    670
88      51       236    pass    741
1477    51       239    pass    767
3901    51       242    pass    817
4305    51       245    pass    892
21883   51       248    pass    875
49      51       250    pass    1,749
24225   51       252    pass    1,721
======  =======  =====  ======  =======

Each draw took 9 to 31 minutes on three threads, the later ones slowed by
the runs that shared the machine.

Top
~~~

The top was drawn on the ECO'd layout, the one that the release run rebuilt
byte for byte. Seed 0 is the release run's own draw. No draw found a
marker.

The first seven draws held 1,091 of the top's 1,768 windows. The seeds for
the other 677 were chosen from the draws of 600,000 seeds, computed from the
layout's wires as above, in two steps:

* 17 seeds, taken greedily, for the 487 windows that no draw of either
  release had held (30,000 seeds had needed 19);
* seeds 1 to 4 for the windows that only release 1.1's draws (seeds 0 to
  4) had held, in windows that the ECO did not change. The ECO changed the
  wire counts that weight the draw in only 68 windows, so these seeds draw
  much as they did on release 1.1's layout, and the four hold all of those
  windows. With them, the union no longer rests on release 1.1's draws.

The 17 draws ran five side by side with three deck threads each, the last
two with six. Seeds 1 to 4 ran beside those two, with four each. All ran at
a low priority.

======  =======  =====  ======  =======
seed    windows  union  result  seconds
======  =======  =====  ======  =======
590     354      354    pass    4,889
8817    354      553    pass    4,967
1709    354      683    pass    5,501
14144   354      807    pass    5,488
0       354      915    pass    in the release run
3569    354      1004   pass    3,746
13743   354      1091   pass    3,679
39022   354      1172   pass    3,893
203231  354      1249   pass    3,772
255855  354      1316   pass    3,885
105809  354      1374   pass    3,843
261878  354      1425   pass    3,858
468078  354      1471   pass    3,874
336807  354      1512   pass    4,011
42158   354      1548   pass    3,963
489594  354      1582   pass    4,138
368889  354      1612   pass    4,026
210176  354      1635   pass    3,819
559461  354      1661   pass    3,781
533576  354      1677   pass    4,005
31126   354      1694   pass    3,967
220219  354      1707   pass    3,964
114784  354      1717   pass    3,008
545284  354      1727   pass    3,069
1       354      1738   pass    3,972
2       354      1750   pass    3,911
3       354      1760   pass    3,977
4       354      1768   pass    3,933
======  =======  =====  ======  =======

The union counts the windows that each draw's files list on this layout
alone (``scripts/drc_union.py``), and every one of the 1,768 windows is in a
passing draw of the ECO'd layout:

.. code-block:: text

   drc_union: build/signoff/drc-top-s1: pass, 354 windows, union 1738 of 1768
   drc_union: build/signoff/drc-top-s2: pass, 354 windows, union 1750 of 1768
   drc_union: build/signoff/drc-top-s3: pass, 354 windows, union 1760 of 1768
   drc_union: build/signoff/drc-top-s4: pass, 354 windows, union 1768 of 1768
   drc_union: 1768 of 1768 windows in a passing draw, 0 in none

The first seven draws took 61 to 92 minutes each on three threads. Of the
later ones, those with three threads took 63 to 69 minutes, the two with
six 50 and 51, and seeds 1 to 4 with four threads 65 to 66, the first 20
minutes of them beside a CI run that was then stopped. No draw found a
marker, and the sign-off command's ``drc_violations`` figure is 0 in each.
The windows that the draws listed agreed with the computed draws in every
window. Seeds 114784 and 545284 were first started with three threads
and stopped about ten minutes in, to be run again with six; only the
second runs count.

Release 1.1 was signed off from one commit, ``27284c7`` (tag ``v1.1``):
``make signoff`` ran in a fresh clone of it with an empty build folder and
``SIGNOFF_FLAGS=--release``, so that both sign-off runs applied the release
bars and compared their figures with ``runs/signoff.csv``. It rebuilt both
levels (slice run 12 and top run 60, the same layouts byte for byte as the
runs recorded in slice-closure and top-routing), ran the sign-off command in
full at both levels, then the views check, the flat timing, the scan shift,
the flat latency and four-state runs and ``make targets``. Every step
passed. The lines below are excerpts of its log (``make signoff: exit 0
after 7824 s``), taken while two DRC draws of the top shared the machine.

The top's figures in ``runs/signoff.csv`` were written before, by the
sign-off command's ``--record`` on top run 60 with bench, size, placement,
routing, exceptions, constrained, sdc, slack and goals. Its power kept the
figure recorded earlier (453.2 mW), since that partial run had no full slice
run to count the slices with; the release measured 453.7 mW. The slice's
figures are those of slice run 12, recorded for release 1.0. A release
refuses to record.

The clone stood outside the project's folder, so the ``lock`` check had
nothing to compare there (N/A). ``signoff run --only lock`` in the project's
folder passes at both levels on the same commit.

Slice
-----

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 166 s
   PASS  electrical   13 of 13 items passed, 425 s
   PASS  slack        36 of 36 items passed, 430 s
   PASS  clocks       10 of 10 items passed, 938 s
   PASS  routing      6 of 6 items passed, 1287 s
   PASS  power        3 of 3 items passed, 1317 s
   PASS  ir           2 of 2 items passed, 1502 s
           note: static, with ideal supplies: VDD over its 21 pin shapes on M6; VSS over its 21 pin shapes on M6
   PASS  gatesim      24 of 24 items passed, 1822 s
   PASS  drc          3 of 3 items passed, 1844 s
   PASS  mutants      2 of 2 items passed, 2114 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=71.832 setup_slack_ns=0.025038 hold_slack_ns=0.010212 ... (shortened)
   SIGNOFF PASS pdcp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The slice is the same as in release 1.0 and gives the same figures: setup
met by 25.0 ps and hold by 10.2 ps, a static drop of 0.52% on VDD and 0.50%
on VSS, 71.8 mW, no barred cell, and an outline of 22,841 um2 against the
goal of 22,850 um2.

Top
---

.. code-block:: text

   PASS  crossings    4 of 4 items passed, 281 s
   PASS  electrical   13 of 13 items passed, 328 s
   PASS  slack        42 of 42 items passed, 330 s
   PASS  lvs          7 of 7 items passed, 476 s
   PASS  clocks       16 of 16 items passed, 993 s
   PASS  power        4 of 4 items passed, 1128 s
           note: each pdcp_slice counts with the 71.83 mW of its own run
   PASS  routing      6 of 6 items passed, 1207 s
   PASS  ir           2 of 2 items passed, 1295 s
           note: static, with ideal supplies: VDD over its 32 pin shapes on M9; VSS over its 32 pin shapes on M9
   PASS  gatesim      24 of 24 items passed, 1547 s
   PASS  mutants      2 of 2 items passed, 3470 s
   PASS  drc          3 of 3 items passed, 4159 s
           note: the deck ran on 354 of the die's 1768 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=453.74 setup_slack_ns=0.01904 hold_slack_ns=0.009555 ... (shortened)
   SIGNOFF PASS pdcp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top meets setup by 19.0 ps at the slow corner and hold by 9.6 ps at the
fast corner, with no pin over its slew or load limit. The static drop is
0.91% on VDD (at the middle column's north station climb, by the spine) and
0.84% on VSS against 1.5%, and the block draws 453.7 mW at the typical
corner under the workload, each slice counted with its own run's 71.8 mW.
The ``levels`` check read the slice's full report of the same run. The
mutants check kept seven survivors of its draw (record signoff-function).

The project's own checks
------------------------

.. code-block:: text

   func   slow   setup     +19.02       +19.04       -0.02  u_free.ready_port$_DFF_P_/QN -> u_regs.freed_dropped[31]$_SDFF_PP0_/D
   shift  fast   hold       +8.58        +9.55       -0.98  pdcp_data[114] -> u_ingress.data_port[114]$_DFF_P_/D
   views_check: PASS pdcp_top
   func_slow    PASS       setup      +19.0       35  u_free.ready_port$_DFF_P_/QN -> u_regs.freed_dropped[31]$_SDFF_PP0_/D
   func_fast    PASS       hold        +9.1       38  pdcp_data[114] -> u_ingress.data_port[114]$_DFF_P_/D
   flat_timing: PASS
   scan_shift: pdcp_slice: 4 chains, 7743 flops
   SCAN SHIFT PASS
   scan_shift: pdcp_top: 28 chains, 52352 flops
   SCAN SHIFT PASS
   gate_latency: read latency at most 14 cycles (limit 14), spread between slices 0; acknowledgment 5 cycles (limit 6)
   GATE LATENCY PASS
   sim-4state: PASS
   sim-4state-gate: PASS
     PASS clk_core insertion, func_slow (ps): 626.0 (at most 650)
     PASS clk_core skew across both levels, func_slow (ps): 114.9 (at most 120)
   targets: PASS
   make signoff: exit 0 after 7824 s

The views check agrees with the sign-off within 0.11 ps on seven of its
eight figures and within 0.98 ps on the eighth (record views). The flat
timing meets every limit (record flat-timing), and ``make targets`` passes
every item.

Release 1.0
-----------

Release 1.0 (commit ``99fedd4``, top run 57) passed the sign-off command at
both levels in the same way (``make signoff: exit 2 after 6087 s``), with
setup met by 28.0 ps and hold by 12.9 ps at the top, 0.81% and 0.86% of
static drop and 454 mW. Two of the project's own checks failed there. The
flat timing read the core clock's insertion at 653.3 ps, 3.3 ps over 650 ps,
at column 1's north leg B stations (``make targets`` reported the same
item). The views check read the top's stand-alone func SDC at the slow
corner 3.05 ps below the sign-off's worst setup (+24.98 against +28.04 ps),
over its 2-ps tolerance, because the two timers chose different reference
registers for the port budgets. Records top-routing (runs 60 and 61) and
views give the fixes.

Other draws of the DRC deck
---------------------------

The deck checks a fifth of the windows at each level in one run, drawn by a
seed. ``signoff run --only drc --seed N`` drew others: at the slice on slice
run 12 (for release 1.0, the same layout) and at the top on top run 60.

======  ======  ==============================  ========  ========
level   seed    windows                         result    seconds
======  ======  ==============================  ========  ========
slice   0       51 of 252 (the release run)     pass
slice   1       51 of 252                       pass
slice   2       51 of 252                       pass
slice   3       51 of 252                       pass
slice   4       51 of 252                       pass
top     0       354 of 1,768 (the release run)  pass      4,159
top     1       354 of 1,768                    pass      3,710
top     2       354 of 1,768                    pass      3,716
top     3       354 of 1,768                    pass      3,532
top     4       354 of 1,768                    pass      3,566
======  ======  ==============================  ========  ========

No marker was found in any draw, so nothing needed a fix. The draws
overlap. A short KLayout script (not kept) placed each window file of the
top's five draws by the lower-left corner that most of its layers share,
on a 2-um grid: the five draws together reached about 728 of the 1,768
windows (41%), so about 1,040 windows of the top have not been checked by
any draw. The grid merges a few neighbouring windows (it found 349 to 351
of each draw's 354), so the figure is approximate. The slice's draws were
not counted; their five draws hold 255 windows against its 252.

Earlier runs
------------

Before the release, the sign-off command ran on slice run 12 with every
check but mutants (all passed) and on top run 53 with every check but
mutants. At the top, all passed but ``levels``, which read a partial slice
report of a DRC draw in the same build folder; the top's DRC passed in 54
minutes on 354 windows. Top runs 54 to 59 were judged with ``--only
slack,electrical`` and the flat timing (record top-routing).

The first full runs, on top run 19 and the slice before its SRAM gap,
failed the top's slack (setup -222 ps on the leg buses, hold -45 ps at the
leg acknowledgment inputs), electrical (47 pins up to 0.78 ns of slew),
clocks (87.8 ps of leaf slew, 85 ps of port skew), drc (28,486 V6 spacing
and 621 M6 and M7 width markers in the supply stacks) and ir (4.87% against
1.5%). A run on top run 38 passed slack, clocks, ir (0.79%) and levels, and
left five channel repeater inputs at up to 343 ps of slew. The run on top
run 39 failed hold by 3.0 ps on four scan paths inside column 0's westbound
station, which the ECO's own extraction read as met, and slew by 40 ps at
one pin, on a wire that the ECO had split once at its driver; its drc found
four M4 markers inside the slices, where an M5 strap's vias stood 35 nm from
the signal wires leaving the SRAM pins (the slice's ECO now removes those
vias). Top runs 41 to 45 answered these, and both levels passed in full on
slice flow run 8 and top run 45, whose slice still held 48 barred delay
cells (record slice-closure).
