Sign-off function checks
========================

The function checks (design, bench, coverage and mutants) pass at both levels
in the full sign-off runs of slice flow run 8 and top run 45 (record
signoff-levels), each with the mutants that the command draws by default. The
mutants check draws 30 mutants over all modules and 20 more in control logic,
and the bench must catch 85% and 70% of them. A drawn mutant that no run of
``tb/runs.txt`` fails is a survivor.

Mutants drawn with seed 2
-------------------------

To see whether the bench holds for mutants that the default draw missed, you
can draw others with ``--seed``. These runs drew with seed 2 at both levels,
on 3 threads:

.. code-block:: text

   signoff run signoff/pdcp_slice.toml --only mutants --seed 2 -j 3 --out build/signoff/mutants-slice-seed2
   signoff run signoff/pdcp_top.toml --only mutants --seed 2 -j 3 --out build/signoff/mutants-top-seed2

Both passed their bars on the bench of commit ``5171351``, with twelve
survivors between them:

.. code-block:: text

   pdcp_slice  PASS  mutants  86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 2 set aside)
                              90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
   pdcp_top    PASS  mutants  90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
                              85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large

At the slice level every mutant lies in ``g_slice[0]``; at the top it lies in
the slice named in the table. Mutant numbers are those of
``mutants/mutants.csv`` under each ``--out`` folder.

.. list-table:: Survivors of seed 2
   :header-rows: 1
   :widths: 7 5 24 30 34

   * - level
     - no.
     - place
     - mutation
     - outcome with the new bench
   * - slice
     - 4
     - ``pdcp_slice_wheel.sv:144``
     - ``merge_bit[106]`` inverted
     - survives, see below
   * - slice
     - 19
     - ``pdcp_slice_entries.sv:129``
     - leg B's term of ``delivered_next`` stuck at 1 (entry 143)
     - caught by ``fill``, two drops on every entry
   * - slice
     - 25
     - ``pdcp_slice_entries.sv:147``
     - leg B's pending term of the release condition stuck at 0
     - caught by ``fill``, two drops on every entry
   * - slice
     - 31
     - ``pdcp_slice_entries.sv:168``
     - ``alloc_hit[177]`` stuck at 0 as the clear of ``walked``
     - equivalent, see below
   * - slice
     - 101
     - ``pdcp_slice_ingress.sv:140``
     - ``alloc_valid`` stuck at 1 in the hold of ``desc_valid``
     - equivalent, see below
   * - slice
     - 104
     - ``pdcp_slice_ingress.sv:99``
     - reset value of ``tail_valid`` inverted
     - caught by ``resets``, token across a core reset
   * - top
     - 1
     - ``pdcp_hub_leg.sv:289``
     - ``u_leg_a.prereserved`` inverted
     - equivalent, see below
   * - top
     - 26
     - ``pdcp_slice.sv:610``
     - reset value of ``a_out_end`` inverted, slice 5
     - survives, see below
   * - top
     - 29
     - ``pdcp_slice_entries.sv:109``
     - bit 6 of the entry number inverted in ``b_notice_hit``, slice 1
     - caught by ``fill``, notice on leg B for every entry
   * - top
     - 91
     - ``pdcp_slice_entries.sv:116``
     - ``pend_a[121]`` stuck at 1 in ``a_taken``, slice 2
     - caught by ``fill``, repeated reports
   * - top
     - 96
     - ``pdcp_slice_ingress.sv:72``
     - ``fill_entry`` loaded in every cycle, slice 4
     - equivalent, see below
   * - top
     - 101
     - ``pdcp_slice_entries.sv:137``
     - ``state[e] == LIVE`` stuck at 1, slice 2
     - survives, see below

Why the bench missed them
~~~~~~~~~~~~~~~~~~~~~~~~~

Most survivors change one entry of one slice. The entry passes of ``fill``
reach every entry of slice 0 in five ways, and the other slices' entries are
reached in two, so four cases were left out:

* Of the entries of slice 0 above 127, only every 24th (in the slice storm)
  was freed by two drops without a timer, and entry 143 was not among them.
  A delivered flag stuck on (19) then never showed in the free cause.
* Leg B read an entry after leg A's drop only for the even entries of slices
  1 to 5 and in random traffic, which reaches the low entries. A release that
  starts while leg B is still pending (25, entry 178) shows only as an error
  beat on such a read.
* No directed step allocated an SDU in the frame in which the wheel's scan
  reads the row of its own expiry, which takes a timer of one tick more than
  whole turns. That is the only case in which the scan's write-back must
  merge the new bit (4, which the new sweep still misses, see below).
* No report was repeated on an entry that was releasing or waiting only for
  the other leg, and leg B got no notice for the entries of slices 1 to 5.
  A report taken for a leg that is not pending (91) and a notice that clears
  the wrong entry (29) therefore went unseen.

Mutant 104 sets ``tail_valid`` in reset, so the first frame after a core
reset writes the link of the last SDU's tail chunk again and marks that
chunk as linked. The bench never read a new SDU after a reset with a token
of a chunk from before it.

What the bench does now
~~~~~~~~~~~~~~~~~~~~~~~

The ``fill`` run has four new steps, and ``resets`` one. Each reports its
progress with the note given here.

* *every entry of slice 0 dropped on leg A, then read and dropped on leg B*:
  with the other slices full, 256 one-beat SDUs fill slice 0. Leg A drops
  each, repeating every report as a second drop, then leg B reads each in
  full and drops it. The model requires the cause "dropped" for each.
* *every entry of slice 0 with a timer of whole wheel turns, allocated in
  each frame of a tick*: the tick is set to 8 cycles, two slice frames. In
  two passes, one SDU a tick takes each entry with a timer of 257 ticks, the
  second pass one frame later than the first. An SDU allocated in the frame
  of a row scan took its start tick just before that tick advanced, so 257
  ticks (four turns and one) end in the row being scanned, and no SDU of a
  pass expires before the pass has taken all 256 entries. Each SDU must come
  back within its timer and 400 cycles, which the run checks itself because
  the tick calibration can't place these starts between ticks.
* *leg B delivers every entry of the other slices* and *releasing the other
  slices* now repeat each report at once as a drop (leg B in the first, leg
  A in the second). The entry must count it in ``DROPPED_REPORTS``, and the
  counters are compared at the end.
* *leg A delivers every entry of every slice, leg B drops each on its
  notice*: 1,536 SDUs hold every entry again, and leg B must get a notice for
  each before it drops it.
* *token of a chunk linked before a core reset* (``resets``): an SDU of two
  chunks is placed in slice 0, the core is reset, and a one-chunk SDU takes
  the same entry. A read of it with the token of the old tail chunk must end
  in an error beat.

The ``fill`` run grew from about 66,000 to 86,000 cycles. The twelve runs of
``make sim``'s script took 34.4 s together on commit ``c2cd597`` (``fill``
12.0 s), on one thread beside two other jobs. The sign-off's clean runs of
seed 2 took 36.7 s before the change and 39.4 s on commit ``ab34c6a``, on a
machine under other load, so these times only show that the bench stays
near the 40 s that the command asks for.

Equivalent mutants
~~~~~~~~~~~~~~~~~~

The command did not prove these, so they stand as survivors. Each changes no
output, for these reasons:

* Slice 31: ``walked`` of an entry is set only when the free walk of that
  entry ends, and the walk takes only releasing entries. The free of the
  entry clears it. An entry is allocated only while free, so ``walked`` is
  already 0 there, and the clear at allocation does nothing.
* Slice 101: ``desc_valid`` stays high, so the ingress writes the descriptor
  table at every phase 2, always with the entry, head and descriptor of the
  last allocation, which it wrote in that allocation's frame. Phase 2 of the
  table belongs to the ingress alone. After a core reset the repeated write
  can carry the last allocation from before it into an entry that is now
  free, which its next allocation writes again before any read.
* Top 96: the hub holds ``ing_entry`` at the SDU's entry from its first beat
  to its last, gaps included, and changes it only with a beat.
  ``fill_entry`` is read only with a later beat of the same SDU, when the
  copy that the mutant takes in every cycle holds the same entry.
* Top 1: the inverted register also inverts its own hold path, so
  ``prereserved`` alternates in every cycle in which no branch writes it. It
  is read only when a run chunk may issue, at the burst's data slot. That
  slot comes 2 cycles after a head command and 4 cycles after any other
  command, and after an even number of cycles the alternation shows the
  value last written.

Survivors that remain
~~~~~~~~~~~~~~~~~~~~~

Slice 4 loses entry 106's bit when that entry is allocated in the frame of
its row's scan, but it also sets the bit in every other write-back of the
scan. One turn later the row gets the bit back, so the loss shows only for a
timer that ends at the first scan after the allocation (65 ticks in the
sweep's frame). With such a timer the entries come free after 65 ticks and
the allocator reuses the lowest, so a pass reaches entries 0 to 68 only,
and with 257 ticks the bit is back before the timer ends. A sweep in windows
of 64 entries, from the top window down with the entries below held, would
reach entry 106 with a 65-tick timer. The section `Survivors of the top's
default draw`_ below describes the sweep that now does this. A scratch build
of the RTL with this mutant and a probe bound to the wheel (neither kept)
showed the 65-tick pass reaching entries 0 to 68 only, and ``fill`` passing
on the same mutant with 257 ticks.

Two survivors change the ports only where the interface specification leaves
the outcome free, so a bench written from it can't fail them:

* Top 26 holds ``a_out_end`` of slice 5 high through a core reset, which
  reaches ``lega_end`` while ``lega_valid`` is low. The interface
  specification (section "Data stream") defines ``legX_end`` only on a beat,
  and the bench reads it only then. A sentence there stating that the beat
  outputs are 0 while ``legX_valid`` is low, from a given cycle of a core
  reset, would let the bench fail it.
* Top 101 runs the live entry's merge on a releasing entry of slice 2. After
  an expiry, a delivery on one leg then owes the other leg a second notice,
  and the release condition can assert again, which only clears a queued
  expiry that the first release already cleared. The interface specification
  (section "Discard notices") allows a notice twice for one SDU, an expiry
  and then the other leg's delivery.

Results on the new bench
~~~~~~~~~~~~~~~~~~~~~~~~

The draws at seed 2 and the slice's default draw were repeated on the bench
of commit ``ab34c6a``, which holds every change above except the sweep's
timer (65 ticks there, 257 now). The top's default draw ran on commit
``c2cd597``:

=======================  ============  ======================  ======================
level and seed           draw          before                  after
=======================  ============  ======================  ======================
slice, seed 2            all modules   26 of 30 (86.7%)        28 of 30 (93.3%)
slice, seed 2            control       18 of 20 (90%)          19 of 20 (95%)
top, seed 2              all modules   27 of 30 (90%)          28 of 30 (93.3%)
top, seed 2              control       17 of 20 (85%)          18 of 20 (90%)
slice, default seed      all modules   pass (signoff-levels)   29 of 30 (96.7%)
slice, default seed      control       pass (signoff-levels)   20 of 20 (100%)
top, default seed        all modules   pass (signoff-levels)   27 of 30 (90%)
top, default seed        control       pass (signoff-levels)   16 of 20 (80%)
=======================  ============  ======================  ======================

The new checks fail the mutants with these lines:

.. code-block:: text

   slice 19  test=fill    SDU 1679 (handle 08f) returned with cause 0; allowed: dropped (timer 0, ...)
   slice 25  test=fill    leg B error beat for handle 0b2 (SDU 1714 (handle 0b2)) where data was due
   slice 104 test=resets  leg B beat of kind 0 for handle 000 where an error beat was due
   top 29    test=fill    leg B has no notice for SDU 4844 (handle 1c7) by cycle 82115, though the other leg reported it delivered
   top 91    test=fill    fill: counter at 020 reads 2047, expected 2048

The default draw at the slice kept one survivor, 8, where ``walking[e]``
follows ``busy`` alone, so entry ``e`` is passed over while another entry
is walked. That only delays its free walk, and the interface specification
gives no latency for the return of a handle. The sign-off record keeps no
figure of the earlier default draws beyond their pass, so the table can't
compare them. The draw over all modules at the top caught 26 of 30 after
commit ``5f3775c``, and catches 27 now.

The top's default draw kept seven survivors, 11, 14, 19, 93, 97, 102 and
108, which the section `Survivors of the top's default draw`_ below
analyses. The first three match survivors of the first CI run.

Checks on the final bench
~~~~~~~~~~~~~~~~~~~~~~~~~

On commit ``c2cd597`` the bench passes the command's own bench check at both
levels, every run of ``make sim``'s script in Verilator, and the ``resets``
run in the four-state simulator (``make sim-4state SIM4_TESTS=resets``):

.. code-block:: text

   pdcp_slice  PASS  design  14 of 14 items passed
               PASS  bench   15 of 15 items passed, 170 s
   pdcp_top    PASS  design  14 of 14 items passed
               PASS  bench   16 of 16 items passed, 173 s
   figures: bench_read_latency_cycles=14 bench_read_latency_slice_spread_cycles=0
   make sim:   12 passed, 0 failed
   sim-4state: resets, 1 passed, 0 failed

The new checks also stand as a case of their own. ``make -C
tests/cases/bench_mutants`` copies the RTL with five of the survivors built
in (19, 25 and 104 of the slice, 29 and 91 of the top, each in every slice
of the copy), switched on one at a time by ``+bad_case``, builds the bench
once and passes only when ``fill`` or ``resets`` fails on every case. It
passed:

.. code-block:: text

   bench_mutants: case 1, test fill
   BENCH FAIL cycle 9313: SDU 1679 (handle 08f) returned with cause 0; allowed: dropped (...)
   bench_mutants: case 2, test fill
   BENCH FAIL cycle 9505: leg B error beat for handle 0b2 (SDU 1714 (handle 0b2)) where data was due
   bench_mutants: case 3, test resets
   BENCH FAIL cycle 242: leg B beat of kind 0 for handle 000 where an error beat was due
   bench_mutants: case 4, test fill
   BENCH FAIL cycle 15479: leg B notice 2 for SDU 1991 (handle 0c7), but 1 owed (delivery 0, timer 257, ...)
   bench_mutants: case 5, test fill
   BENCH FAIL cycle 85784: fill: counter at 020 reads 2042, expected 2048
   bench_mutants: PASS

The project's ``Makefile`` does not call this case yet.

Not run on this bench: the draws at seed 2 with the 257-tick sweep, the
gate-level runs and coverage of a full sign-off, and the four-state runs of
``latency``, ``events`` and ``axil``, whose code did not change. ``fill`` is
not among the four-state runs.

Survivors of the top's default draw
-----------------------------------

The top's default draw was repeated on commit ``27284c7`` to name each
survivor's exact change:

.. code-block:: text

   signoff run signoff/pdcp_top.toml --only mutants -j 2 --out build/signoff/mutants-top

   PASS  mutants      2 of 2 items passed, 1792 s
   note: survivor 11 (all): rtl/pdcp_reset_sync.sv:22: u_core_reset_sync.rst_in_n stuck at 1 in '!rst_in_n', in the logic of u_core_reset_sync_axil.rst_out
   note: survivor 14 (all): rtl/pdcp_axil_slave.sv:130: the case match for 'if (axil_awready) begin' stuck at 1, in the logic of u_axil.write_taken
   note: survivor 19 (all): rtl/pdcp_sram_64x256.sv:12: ... stuck at 1 at pin clk of g_slice[3].u_slice.timers.macro
   note: survivor 93 (control): rtl/pdcp_hub_leg.sv:303: bit 0 of a constant inverted in '(head_beats == 10'd0) ? DRAIN : RUN', in the logic of u_leg_b.state
   note: survivor 97 (control): rtl/pdcp_slice_reader.sv:167: g_slice[3].u_slice.reader_b.data_go stuck at 1 as the condition of 'if (data_go) begin', in the logic of ...chunk_first
   note: survivor 102 (control): rtl/pdcp_slice_entries.sv:137: 'state[e] == LIVE' stuck at 1, in the logic of g_slice[2].u_slice.entries.release_start
   note: survivor 108 (control): rtl/pdcp_slice_entries.sv:208: g_slice[4].u_slice.entries.alloc_hit[139] stuck at 0 as the condition of 'if (alloc_hit[e]) begin', in the logic of ...timed

It caught 27 of 30 over all modules and 16 of 20 in control logic, as on
commit ``c2cd597``, with the same seven survivors. The command runs every mutant from a start in which every variable
is all ones (``+verilator+rand+reset+1`` in ``mutants/runs/*.log.cmd``),
which decides two of the verdicts below.

.. list-table:: Verdicts
   :header-rows: 1
   :widths: 6 40 54

   * - no.
     - change
     - verdict
   * - 11
     - the pin term of the ``clk_axil`` copy of the core reset synchronizer
       reads 0, so in test modes that copy never asserts
     - not defined by the interface specification
   * - 14
     - ``write_taken`` takes its ``IDLE`` rule in every state
     - equivalent
   * - 19
     - the clock of slice 3's wheel memory stuck at 1
     - equivalent from the command's start state
   * - 93
     - leg B's burst state takes the unused code 3 in place of ``DRAIN``
       after a head command with beats 0
     - equivalent
   * - 97
     - ``chunk_first`` of slice 3's leg B reader loaded in every cycle
     - equivalent
   * - 102
     - ``release_start`` of an entry of slice 2 also asserts when a report
       clears the last pending leg of a releasing entry
     - equivalent
   * - 108
     - ``timed[139]`` of slice 4 never written, so it stays at its start
       value of 1
     - caught by ``timers``, new step

Slice seed 2 survivor 4 (``merge_bit[106]`` of slice 0 inverted) is now
caught by ``fill``, new step.

Why each change is equivalent or undefined
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* 11: the wrapper passes its pin to its output only while ``scan_mode`` is
  high. In function the interface specification holds ``scan_mode`` low, and
  in shift it holds ``rst_core_n`` high, where the pin term is 0 anyway. The
  change shows only with ``scan_mode`` high and ``rst_core_n`` low, a reset in
  a test mode, which the interface specification does not define. The
  specification (section "Resets") states that every wrapper passes its pin in
  test modes, but no test applies a reset with ``scan_mode`` high.
* 14: ``axil_awready`` and ``axil_arready`` are set only from ``take_write``
  and ``take_read``, which need the ``IDLE`` state and both readies low, and
  the state leaves ``IDLE`` only on one of those readies. So a ready is high
  only in ``IDLE``, and in every other state the ``IDLE`` rule holds
  ``write_taken`` as the design does.
* 19: the wheel only tells the scan which entries to look at. Each entry is
  retired from its own state, timed flag and expiry, compared with the
  scanned tick. With the clock stuck, the row register holds the memory
  output's start value, which in the command's runs is all ones, so every
  scan looks at every entry and retires each timed entry exactly when it is
  due. From a zero start no entry of slice 3 would expire through its wheel.
  The bench can't set the memory's start value.
* 93: every read of leg B's state compares it with ``NEW`` or ``RUN``, and a
  state that is neither leaves only on the burst's last beat. Code 3 is
  therefore handled exactly as ``DRAIN``.
* 97: ``chunk_first`` is read only in the four beat cycles that follow a
  chunk's read. A command of the leg's next burst can reach the slice within
  that time only when the hub had sent this chunk past the burst's end (the
  SDU's last beat or an error beat came first), so the burst has already
  ended. On such a trailing beat the beat index is above the chunk's start
  beat, so neither the start-beat test nor the start check can send a beat.
* 102: ``release_start`` only clears the entry's bit in the wheel's expiry
  queue. A bit is queued only for a filling or live entry and is cleared
  when the release starts, so a releasing entry's bit is already 0.

A scratch build of the RTL (not kept) checked the claims for 14, 97 and 102
as assertions in all twelve runs, from a zero start, and all passed:

.. code-block:: text

   14   no cycle with axil_awready or axil_arready high outside IDLE
   97   67,152 beat cycles, 62 with chunk_first differing from a copy loaded in every cycle
        (4 of them in slice 3's leg B reader), all after the burst's end, none with a different beat
   102  4,313 reports that cleared the last pending leg of a releasing entry,
        and no queued entry that was neither filling nor live

The same build with the stopped clock of 19 failed ``timers`` from a zero
start, where the command's start of all ones lets every run pass:

.. code-block:: text

   BENCH FAIL cycle 1280: leg A has no notice for SDU 7 (handle 301) by cycle 1269, whose timer of 1 ticks ran out by cycle 1213

New steps
~~~~~~~~~

*all 1536 entries reused without a timer in the tick of their old timer's
wheel row* (``timers``): the tick is lengthened to 8,192 cycles, and within
one tick every entry is filled with an SDU of a 64-tick timer, dropped on
both legs, and refilled with an SDU of no timer. Each old bit then sits in
the row of that tick, which is scanned again 64 ticks later. With the ticks
back at 8 cycles, the SDUs are held past the tick 1,024 ticks on, when a bit
kept for a timed flag left at 1 is due (108). The bench fails any notice or
expiry of an SDU without a timer. The refill took 6,968 cycles of the
8,192.

*each window of 128 entries of slice 0 with a timer of one wheel turn and a
tick, two SDUs a tick* (``fill``): with the other slices full, slice 0 is
held except for one window of 128 entries, the upper window first. Two
passes allocate the window's entries in order, one SDU per slice frame,
the second pass shifted by a frame, with a timer of 65 ticks. Every entry
is thus allocated once in the frame of the scan of its own row, with a timer
that ends at that row's next scan, where a lost merge delays the expiry by
a wheel turn (slice seed 2 survivor 4). Even SDUs are served by leg A alone
and odd ones by leg B alone, which keeps each leg's notices below one a
tick, and each SDU must come back within 66 ticks and 400 cycles of its
first beat.

=========  =============  ============  ==============================
run        cycles before  cycles after  seconds on commit ``dff6f90``
=========  =============  ============  ==============================
timers     17,850         37,500        5.4
fill       86,100         96,400        13.5
=========  =============  ============  ==============================

The seconds come from ``make sim``'s script on commit ``dff6f90``, run with
2 build threads beside another build, where all twelve runs passed in
41.2 s together:

.. code-block:: text

   python3 scripts/run_bench.py --build build/sim --threads 2
   bench: test=timers pass in 5.4 s
   bench: test=fill pass in 13.5 s
   12 passed, 0 failed

``tests/cases/bench_mutants`` now also holds 108 as case 6 and slice seed 2
survivor 4 as case 7, each limited to its own slice of the copy, and runs
every case from the command's start of all ones. ``make -C
tests/cases/bench_mutants THREADS=1`` passed on commit ``dff6f90``:

.. code-block:: text

   bench_mutants: case 5, test fill
   BENCH FAIL cycle 96314: fill: counter at 020 reads 2042, expected 2048
   bench_mutants: case 6, test timers
   BENCH FAIL cycle 34437: leg A notice 1 for SDU 4484 (handle 48b), but 0 owed (delivery 0, timer 0, expiry from cycle -1)
   bench_mutants: case 7, test fill
   BENCH FAIL cycle 27024: leg A has no notice for SDU 3050 (handle 06a) by cycle 27008, whose timer of 65 ticks ran out by cycle 26892
   bench_mutants: PASS

Cases 1 to 4 failed on the same lines as before.

Figures
~~~~~~~

The draws were repeated on commit ``dff6f90``, which holds both new steps,
side by side with 2 threads for the top and 1 for the slice:

.. code-block:: text

   signoff run signoff/pdcp_top.toml --only design,bench,mutants -j 2 --out build/signoff/mutants-top-after
   signoff run signoff/pdcp_slice.toml --only design,bench,mutants --seed 2 -j 1 --out build/signoff/mutants-slice-seed2-after

   pdcp_top    PASS  design   14 of 14 items passed, 5 s
               PASS  bench    16 of 16 items passed, 244 s
                     note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
               PASS  mutants  2 of 2 items passed, 1656 s
   pdcp_slice  PASS  design   14 of 14 items passed, 4 s
               PASS  bench    15 of 15 items passed, 397 s
                     note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
               PASS  mutants  2 of 2 items passed, 1760 s

   top 108     test=timers  BENCH FAIL cycle 34437: leg A notice 1 for SDU 4484 (handle 48b), but 0 owed (delivery 0, timer 0, expiry from cycle -1)
   slice 4     test=fill    BENCH FAIL cycle 27024: leg A has no notice for SDU 3050 (handle 06a) by cycle 27008, whose timer of 65 ticks ran out by cycle 26892

=======================  ============  ========================  ========================
level and seed           draw          before                    after
=======================  ============  ========================  ========================
top, default seed        all modules   27 of 30 (90%)            27 of 30 (90%)
top, default seed        control       16 of 20 (80%)            17 of 20 (85%)
slice, seed 2            all modules   28 of 30 (93.3%)          29 of 30 (96.7%)
slice, seed 2            control       19 of 20 (95%)            19 of 20 (95%)
=======================  ============  ========================  ========================

The top's figures before come from the run on commit ``27284c7`` above, and
the slice's from the run on commit ``ab34c6a`` (section `Results on the new
bench`_), which was not repeated. The top keeps 11, 14, 19, 93, 97 and 102,
and the slice keeps 31 and 101 (section `Equivalent mutants`_).

Still open:

* The twelve runs now take 41 s and 42 s in the command's bench check, on a
  machine under other load, over the 40 s that it asks for. The two new steps
  cost about 30,000 cycles. Taking window 0 first, into an empty slice 0,
  would need no held entries for it and save about 1,500 cycles, which alone
  does not bring the runs below 40 s.
* No test applies a reset with ``scan_mode`` high (11), and the bench can't
  set the start value of an SRAM's output (19).
* The verdicts for 14, 97 and 102 rest on the reasoning above and on
  assertions in twelve runs, not on a proof. The command could not decide
  them in its minute per mutant.
* Not run on this bench: the gate-level runs, coverage and the four-state
  runs of a full sign-off, and the slice's default draw.

Open behaviour settled on the release 1.1 bench
-----------------------------------------------

Four survivors of release 1.1 (commit ``27284c7``) were said to change the
ports only where the interface specification leaves the behaviour open, so a
bench written from it could not fail them. The specification now states each
rule as the released RTL behaves, in the section where it belongs, and the
bench checks it within its twelve runs. The released RTL passes every new
check.

.. list-table:: Behaviour settled
   :header-rows: 1
   :widths: 10 26 36 10 18

   * - survivor
     - change
     - rule in the interface specification
     - section
     - run that checks it
   * - top default 11
     - the ``clk_axil`` copy of the core reset never asserts while
       ``scan_mode`` is high
     - while ``scan_mode`` is high each reset is taken from its pin. With
       ``scan_en`` low a core reset acts as in function, the AXI4-Lite port
       refuses new transfers from the same edge, and the core leaves reset 2
       cycles sooner, at most 6 cycles after the first edge that samples
       ``rst_core_n`` high
     - Scan
     - ``axil``
   * - slice default 8
     - ``walking[6]`` follows ``busy`` alone, so entry 6 is passed over while
       any other entry is walked
     - a slice frees its released SDUs one at a time, at one chunk a frame,
       lowest entry first, so handles whose releases start in entry order
       come back in that order
     - Free port
     - ``fill``
   * - top seed 2, 26
     - ``a_out_end`` of slice 5 set in reset, so ``lega_end`` is high through
       a core reset
     - every beat output of a leg is 0 in a cycle without a beat, from 8
       cycles into a core reset on
     - Data stream
     - every run
   * - top seed 2, 101
     - ``state[e] == LIVE`` stuck at 1 for entry 188 of slice 2, in the
       logic of ``state``
     - a delivery owes the other leg a notice only while the SDU is live, so
       a notice comes twice only as a delivery and then an expiry (the
       specification had the order the other way round)
     - Discard notices
     - ``fill``

New checks
~~~~~~~~~~

* *Beat outputs without a beat* (every run): from 8 cycles into each core
  reset, including the power-up reset, a cycle in which ``legX_valid`` is low
  must show ``legX_data``, ``legX_kind``, ``legX_last``, ``legX_end``,
  ``legX_bytes`` and ``legX_token`` at 0.
* *core reset with scan_mode high around a write and a read* (``axil``):
  twelve core resets with ``scan_mode`` high and ``scan_en`` low, starting
  from 4 cycles before a write or read is offered to 1 cycle after. The
  existing check fails any access taken after the first ``clk_axil`` edge of
  the reset, and the core must leave reset within 6 cycles. It left after 4
  cycles by the bench's count, 2 fewer than in function.
* *window sweep in entry order* (``fill``): each window of 128 entries of
  slice 0 is freed by drops on both legs in one cycle per entry, in entry
  order, and the handles must come back in that order.
* *every entry of every slice expires, then leg A delivers it and leg B drops
  it* (``fill``): 1,536 SDUs with a 2-tick timer expire while both legs hold
  them. Once both notices of each have come and every release has surely
  started, leg A delivers each SDU and leg B drops it 64 cycles later, taking
  the slices in turn. The model now owes no notice for a delivery taken after
  the expiry's latest start, so a second notice to leg B fails the run.

Each rule was read from the RTL. The return order follows from the free walk
and the free picker of each slice, which both take the lowest candidate
entry.

Mutant 101 of the seed-2 draw is not what the earlier analysis described (see
`Survivors that remain`_). The mutant changes only ``state_next`` of entry
188, and a releasing entry stays releasing whether or not the live branch
runs, so it is equivalent. The equivalence check proves it (section `Proofs
with the equivalence checker`_). The notice rule was settled all the same,
because the specification gave the notice order that the RTL never makes.

Slice survivor 25
~~~~~~~~~~~~~~~~~

Survivor 25 of the slice's default draw marks chunk 86 of slice 0 as linked at
every link write (``link_hit[86]`` follows ``link_valid``). A read whose token
names chunk 86 after it was freed then passes the ownership check if the
reader's entry last owned it. It survived a clean run of ``make signoff
SIGNOFF_FLAGS=--release`` on commit ``51f65d5``, and again on this branch
before the changes:

.. code-block:: text

   signoff run signoff/pdcp_slice.toml --only mutants -j 4 --out build/signoff/mut-slice-default-base
   note: survivor 8 (all): rtl/pdcp_slice_freewalk.sv:41: 'walk_entry == 8'(e)' stuck at 1, in the logic of freewalk.walking
   note: survivor 25 (all): rtl/pdcp_slice_pool.sv:33: 'link_chunk == 8'(c)' stuck at 1, in the logic of pool.link_hit

The slice's default draw on commit ``ab34c6a`` caught it (section `Results
on the new bench`_). The mutant's own bench build was rebuilt with the
testbench of commit ``c2cd597``, and ``fill`` failed on it:

.. code-block:: text

   BENCH FAIL cycle 28009: leg A beat of kind 0 for handle 02b where an error beat was due

Of the later changes to ``tb/``, ``e5c2292`` changes a comment and
``3be2e47`` only ``timers``, so commit ``b64a218``, which put the window sweep
into ``fill``, lost it. ``fill_chunks`` holds slice 0 in 128 SDUs of two
chunks, frees half of them, refills the freed entries with 64 SDUs of one
chunk, and reads each new SDU with the tokens of its entry's old SDU. Only
the old chunks that the refill did not reuse are read stale, and which those
are depends on where the earlier steps left the chunk pool's pick. On the
current bench the refill took chunks 0 to 62 and 86, so entry 43 read chunk
86 as a chunk of another SDU, which is an error beat with or without the
mutant.

``fill_chunks`` now frees the first refill alone, refills its entries once
more and reads each new SDU with the token of the chunk that the first refill
held in its entry. The second refill took the same chunks again except one,
and that one read is stale:

.. code-block:: text

   fill: the refilled entries freed, refilled again and read with the tokens of the first refill
   fill: 1 reads with tokens of freed chunks, 0 with tokens of chunks of other SDUs

The window sweep's passes are unchanged, so slice seed-2 survivor 4 stays
caught (case 7 of ``tests/cases/bench_mutants`` below). The stale-token reads
reach 65 of the 256 chunks of slice 0. A link mark stuck at another chunk,
such as one of chunks 0 to 62, would still go unseen.

Results
~~~~~~~

The draws were repeated with the command's mutant runs on the final bench of
this branch (commit ``6b49dbe``), with 4 threads:

.. code-block:: text

   signoff run signoff/pdcp_slice.toml --only mutants -j 4 --out build/signoff/mut-slice-default
   signoff run signoff/pdcp_top.toml --only mutants --seed 2 -j 4 --out build/signoff/mut-top-seed2
   signoff run signoff/pdcp_top.toml --only mutants -j 4 --out build/signoff/mut-top-default

   pdcp_slice  PASS  mutants  2 of 2 items passed, 495 s
   pdcp_top    PASS  mutants  2 of 2 items passed, 955 s   (seed 2)
               note: survivor 1 (all): rtl/pdcp_hub_leg.sv:289: u_leg_a.prereserved inverted
               note: survivor 96 (control): rtl/pdcp_slice_ingress.sv:72: 'chunk_start & beat_first' stuck at 1, in the logic of g_slice[4].u_slice.ingress.fill_entry
               note: survivor 101 (control): rtl/pdcp_slice_entries.sv:137: 'state[e] == LIVE' stuck at 1 as the condition of 'if (state[e] == LIVE) begin', in the logic of g_slice[2].u_slice.entries.state_next
   pdcp_top    PASS  mutants  2 of 2 items passed, 1059 s   (default seed)
               note: survivor 14 (all): rtl/pdcp_axil_slave.sv:130: the case match for 'if (axil_awready) begin' stuck at 1, in the logic of u_axil.write_taken
               note: survivor 19 (all): rtl/pdcp_sram_64x256.sv:12: ... stuck at 1 at pin clk of g_slice[3].u_slice.timers.macro
               note: survivor 93 (control): rtl/pdcp_hub_leg.sv:303: bit 0 of a constant inverted in '(head_beats == 10'd0) ? DRAIN : RUN', in the logic of u_leg_b.state
               note: survivor 97 (control): rtl/pdcp_slice_reader.sv:167: g_slice[3].u_slice.reader_b.data_go stuck at 1 as the condition of 'if (data_go) begin', in the logic of ...chunk_first

=======================  ============  ========================  ========================
level and seed           draw          before                    after
=======================  ============  ========================  ========================
slice, default seed      all modules   28 of 30 (93.3%)          30 of 30 (100%)
slice, default seed      control       20 of 20 (100%)           20 of 20 (100%)
top, seed 2              all modules   28 of 30 (93.3%)          29 of 30 (96.7%)
top, seed 2              control       18 of 20 (90%)            18 of 20 (90%)
top, default seed        all modules   27 of 30 (90%)            28 of 30 (93.3%)
top, default seed        control       17 of 20 (85%)            18 of 20 (90%)
=======================  ============  ========================  ========================

The slice's figures before come from its run on commit ``6544552`` above, the
top's default draw from commit ``dff6f90`` (section `Figures`_) and the top's
seed-2 draw from commit ``ab34c6a`` (section `Results on the new bench`_).

The survivors now fail with these lines (from ``mutants/runs/NUMBER.log``):

.. code-block:: text

   slice 8   test=fill   BENCH FAIL cycle 25880: window 0 freed: SDU 2311 (handle 007) came back in cycle 25153, not after SDU 2310 (handle 006) (cycle 25627), whose release started first
   slice 25  test=fill   BENCH FAIL cycle 40205: leg A beat of kind 0 for handle 000 where an error beat was due
   top 26    test=latency  BENCH FAIL cycle 8: leg A beat outputs not 0 without a beat (kind 00, last 0, end 1, bytes 0, token 000, data 00000000000000000000000000000000)
   top 11    test=axil     BENCH FAIL cycle 6662: the AXI4-Lite port accepted an access 2 clk_axil cycles into a core reset
   top 102   test=fill     BENCH FAIL cycle 100843: leg B notice 2 for SDU 6927 (handle 241), but 1 owed (delivery 0, timer 2, expiry from cycle 98102)

Survivor 102 of the top's default draw, taken for equivalent (section `Why
each change is equivalent or undefined`_), is caught too. It asserts
``release_start`` of entry 65 of slice 2 again when a report clears the last
pending leg of the releasing entry. In the new ``fill`` round it gave leg B
a second notice for handle 241 after the expiry, so the change reaches the
ports, and the reasoning that ``release_start`` only clears a bit that is
already 0 was wrong. How the second release start leads to the notice was
not traced.

Bench mutant cases
~~~~~~~~~~~~~~~~~~

``tests/cases/bench_mutants`` holds four more survivors, built by hand into
the copy of the RTL, each limited to its own slice or instance: case 8 is
slice survivor 8 (entry 6 of slice 0), case 9 slice survivor 25 (chunk 86 of
slice 0), case 10 top survivor 11 (the ``u_core_reset_sync_axil`` instance
alone), and case 11 top seed-2 survivor 26 (slice 5). Seed-2 survivor 101 is
equivalent and has no case. The case passed on the final bench, with its
build target run first and its C++ compile finished apart with two threads
(``make -C tests/cases/bench_mutants all -o build``):

.. code-block:: text

   bench_mutants: case 7, test fill
   BENCH FAIL cycle 27024: leg A has no notice for SDU 3050 (handle 06a) by cycle 27008, whose timer of 65 ticks ran out by cycle 26892
   bench_mutants: case 8, test fill
   BENCH FAIL cycle 25880: window 0 freed: SDU 2311 (handle 007) came back in cycle 25153, not after SDU 2310 (handle 006) (cycle 25627), whose release started first
   bench_mutants: case 9, test fill
   BENCH FAIL cycle 40205: leg A beat of kind 0 for handle 000 where an error beat was due
   bench_mutants: case 10, test axil
   BENCH FAIL cycle 6662: the AXI4-Lite port accepted an access 2 clk_axil cycles into a core reset
   bench_mutants: case 11, test latency
   BENCH FAIL cycle 8: leg A beat outputs not 0 without a beat (kind 00, last 0, end 1, bytes 0, token 000, data 00000000000000000000000000000000)
   bench_mutants: PASS

Cases 1 to 6 failed as before, case 5 now in cycle 102122 and case 6 in
cycle 33669.

Bench time
~~~~~~~~~~

The new steps cost 7,006 cycles (fill 5,808 and axil 1,198), and a shorter
long tick in ``timers`` (7,424 cycles in place of 8,192, above the 6,968 that
its refill takes) saves 768. The seconds come from the two benches built
alike with Verilator and run in turns, each run of the old bench followed by
the same run of the new one, on a machine under a load of about 17 on its 15
cores, so they vary by up to 0.7 s a run:

==========  =============  ============  ==========  =========
run         cycles before  cycles after  s before    s after
==========  =============  ============  ==========  =========
workload    8,508          8,508         1.2         1.1
latency     5,181          5,181         0.7         0.7
events      11,738         11,738        1.5         1.5
timers      37,508         36,740        5.4         5.3
storm       8,898          8,898         1.6         1.3
limits      25,400         25,400        3.4         3.5
resets      23,098         23,098        3.0         3.7
axil        6,550          7,748         1.0         1.0
registers   7,900          7,900         1.0         1.4
random 1    29,810         29,810        4.3         3.8
random 2    23,440         23,440        2.9         3.0
fill        96,350         102,158       15.5        15.0
total       284,381        290,619       41.5        41.3
==========  =============  ============  ==========  =========

The cycles grew by 2.2%, so at the old bench's speed the twelve runs take
about 42.4 s, still over the 40 s that the command asks for. The simulation
spends about 77% of its time in the slices' sequential logic, so only fewer
cycles would help. No step was cut, because the records do not show which
mutants each step alone catches.

Proofs with the equivalence checker
-----------------------------------

Survivors 14, 19, 93, 97 and 102 of the top's default draw were called
equivalent by reasoning and by assertions in a scratch build. Each was tried
with the equivalence checker, the mutant built by hand in a copy of the RTL, synthesized, and
compared with the released unit from its reset, registers free, and
``scan_en`` held at 0 (``tools/mutant_equiv.sh``, where the exact commands
stand). The smallest unit was tried first, and the enclosing slice where the
claim needs more than the module. Only exit 0 is a proof.

.. list-table:: Equivalence attempts
   :header-rows: 1
   :widths: 8 18 8 66

   * - survivor
     - unit
     - exit
     - result
   * - 14
     - ``pdcp_axil_slave``
     - 0
     - proved: "EQUIVALENT (exit 0): the Lean checker accepted the
       certificate of mode reset, with registers free", in 1 s
   * - 19
     - ``pdcp_sram_64x256``
     - 1
     - not proved, and not equivalent from a zero start: the difference is
       at the memory's clock pin (``macro.clk``). The mutant passes the
       command only because its runs start the memory's output at all ones
   * - 93
     - ``pdcp_hub_leg`` (leg B's parameters)
     - 2
     - not proved: "INCONCLUSIVE (exit 2): budget-exhausted ... no relation
       between the registers was found" after 393 s of a 600 s budget. With
       1,800 s and one thread the search ended after 1,159 s with "no-proof
       no relation between the registers was found". The mutant's state code
       3 stands for the released ``DRAIN``, and the search pairs registers
       one to one, which does not express that
   * - 97
     - ``pdcp_slice_reader``, ``pdcp_slice``
     - 1, 1
     - not proved: both units differ at a beat output (``out_end``,
       ``b_out_end``) for command sequences that the hub never sends. The
       claim rests on the hub's order of commands, so only the top could
       prove it, which was not tried (see below)
   * - 102
     - ``pdcp_slice_entries``, ``pdcp_slice``
     - 1, 2
     - not proved: the entries module differs at its output
       ``release_start[65]``. The slice ran out of its 1,500 s budget
       ("INCONCLUSIVE (exit 2) ... no relation between the registers was
       found"), having seen only ``wheel.queued[65]`` differ, at no port.
       The new ``fill`` round shows it is not equivalent (above)
   * - seed-2 101
     - ``pdcp_slice_entries``
     - 0
     - proved: "EQUIVALENT (exit 0): the Lean checker accepted the
       certificate of mode reset, with registers free", in 6 s

A proof from reset shows the claim for every input sequence after the reset,
which covers every run of the bench. 14 and seed-2 101 move from
"equivalent by reasoning" to proved, and are no longer survivors to answer.
19, 93 and 97 stay listed as survivors with their earlier verdicts, which
still rest on reasoning and assertions, and 102 is now caught. The top was
not tried for 97: the equivalence checker's relation search ran out of its budget on the
slice alone for 102, and the top holds six slices and the hub.

Still open
~~~~~~~~~~

* Survivors 19, 93 and 97 of the top's default draw stay, not proved: 19
  differs from a zero start, the equivalence checker found no relation for
  93 (proved later by induction, section `Survivor 93 by induction`_), and
  97 rests on the hub's order of commands, which only the top holds. Seed-2 survivors
  1 and 96 of the top and 31 and 101 of the slice were not tried.
* The stale-token reads of ``fill`` reach 65 of the 256 chunks of slice 0.
* The twelve runs take about 42 s, over the 40 s that the command asks for.
* The intermediate commits of the bench were not run one by one. The final
  bench passes all twelve runs in Verilator and the four-state runs of
  ``resets``, ``latency``, ``events`` and ``axil`` (``make sim-4state``).
* Not run on this bench: the slice's seed-2 draw, the gate-level runs and
  coverage of a full sign-off, and ``fill`` and ``timers`` in the four-state
  simulator.

Survivor 93 by induction
------------------------

The equivalence checker's relation search pairs registers one to one, and
found no relation for survivor 93, whose burst state takes code 3 where the
released unit takes ``DRAIN`` (2). Yosys's induction over a stated relation
stands in for that step (``scripts/mutant_induct.sh``). The script copies
``rtl/pdcp_hub_leg.sv`` twice and applies the mutant's change to one copy.
In both copies alike it adds a helper signal ``state_class``, which reads
code 3 as 2, and loads the two request registers on their load enable at
``clk_core`` in place of the gated clock, which is the clock gate's function
with ``scan_en`` low. Both copies take leg B's parameters (``NUM_SLICES=6``,
``LINK_PHASE=2``, ``STATIONS=1``). ``equiv_make`` pairs every signal of the
same name except ``state``, the outputs included, and ``equiv_induct`` shows
that when every paired signal agrees in one cycle, each agrees in the next.
Two copies that start from the same state, as every mutant run of the
sign-off command does (all ones), therefore agree at every port in every
cycle.

.. code-block:: text

   mutant_induct: m93 in build/mutant_induct/m93
     Found 568 unproven $equiv cells (97 groups) in equiv:
     Proved 563 previously unproven $equiv cells.
     Found 5 unproven $equiv cells in module equiv:
     Proved 5 previously unproven $equiv cells.
     Found 568 $equiv cells in equiv:
       Of those cells 568 are proven and 0 are unproven.
       Equivalence successfully proven!
   mutant_induct: m93 PROVED, every matched signal and port agrees from a common start state

The same script fails where the change is not equivalent: case
``m93-wrong`` writes ``RUN`` (1) at the same site and leaves three signals
unproved, ``state_class`` among them, with exit 1. Without the helper signal
in either copy, the real mutant also failed (three unproved, ``issue_error``
among them), so the relation is what carries the proof.
``tests/cases/mutant_induct`` runs both cases in CI. The proof took about
one second.

What it rests on:

* the two copies start from the same state. From different start states
  (as from a reset with unreset registers free) it shows nothing, and it
  was not tried that way;
* the clock gates are replaced by load enables in both copies, so the clock
  gate cell itself is not part of the proof.

Survivor 93 is therefore proved equivalent, and is no longer a survivor to
answer. 19 and 97 stay listed, as above.

First function run in CI
------------------------

The first run of the function checks in CI, before either level was routed,
passed lock, design and bench at both levels and missed the bar over all
modules, with 23 of 30 caught at the slice and 24 of 30 at the top. Its
survivors were per-entry bits and compares that the bench rarely reached, the
``clk_axil`` copy of the core reset synchronizer, the AXI4-Lite write
handshake and a stopped clock on one slice's timer wheel. Commit ``5f3775c``
answered them with the ``fill`` run and tighter checks, after which the
default draw caught 96.7% at the slice and 86.7% at the top.

Early checks on the placed levels
---------------------------------

The same CI run made the early checks on each placed level:

.. code-block:: text

   pdcp_slice (3_place.def)
   PASS  placement    2 of 2 items passed, 5 s
   PASS  exceptions   3 of 3 items passed, 90 s
   PASS  constrained  19 of 19 items passed, 90 s
   PASS  sdc          20 of 20 items passed, 90 s
   figures: timed_endpoints=33464 exceptions=2 excepted_endpoints=0

   pdcp_top (3_place.def)
   PASS  placement    2 of 2 items passed, 5 s
   PASS  exceptions   3 of 3 items passed, 66 s
   PASS  constrained  19 of 19 items passed, 66 s
   PASS  sdc          21 of 21 items passed, 66 s
   figures: timed_endpoints=23124 exceptions=5 excepted_endpoints=234 max_delays_ns=9.1619
