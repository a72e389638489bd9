=====================================================
R19: the testbench at any core period
=====================================================

The faster speed grade runs the core at 8.70 ns. The testbench held full load as 5.5 core
cycles a group word, which is a time of 53.405 ns only at 9.71 ns. The design delivers the
load at the line's pace, about 53.35 ns a word at any core period, so at 8.70 ns the
workload run failed on a correct design. The old testbench on ECO 2's copy, at the seeds
of sign-off's runs:

.. code-block:: text

   8.70 ns  ERROR: load: 12271 cycles for 2001 group words is over 5.5 cycles a word
   12.0 ns  ERROR: mode_leave: the reference alignment takes 35 core cycles, outside the 37 to 45
            for which the writes are aimed

The second line is one of several aims of the ECO cases that count core cycles from a line
edge, and whose latency partly runs on the line clock.

The change
----------

The testbench and the regenerated patches are commit ``3ce7499``, the make target
``make bench-period`` commit ``0dbdcf1``.

Every bound that the testbench sets on a latency or a rate was checked against the ratio of
the two clocks. The run's core period comes from ``+period_ns`` as before, and the testbench
now keeps it in picoseconds, as the simulator rounds each half period. Sign-off's bench adds
``+period_ns`` from the first clock of the design description, 9.71 ns, and its runs stay
there. The places that depend on the ratio now follow the run's period:

.. list-table::
   :header-rows: 1
   :widths: 30 24 14 14 18

   * - Place
     - At 9.71 ns
     - At 8.70 ns
     - At 12.0 ns
     - Rule
   * - Full load (workload run)
     - cycles > 5.5 x words fails
     - 6.139 cycles a word
     - 4.450 cycles a word
     - 53.405 ns a word, compared as 2 x cycles x period (ps) > 11 x 9,710 x words
   * - J1 events against a counter read, margin at each end
     - 8 line cycles
     - 8
     - 10
     - widened in proportion to a slower core
   * - A read return waiting at the output before a frame overtakes it
     - 64 core cycles
     - 72
     - 64
     - the same time at a faster core
   * - Aims of ``arm_reset``, ``start_in_reset``, ``mode_leave`` and ``mode_absent``
     - 26, 25, 16, 25 and 19 core cycles after the J1's edge
     - one cycle later
     - one cycle earlier
     - moved by what 4 line cycles gain or lose in core cycles
   * - Their reference alignment windows
     - 34 to 42 and 37 to 45 core cycles
     - 2 cycles later
     - 3 cycles earlier
     - moved likewise for 12 line cycles
   * - Wait before ``mode_restart`` reads the words counter
     - 40 core cycles
     - 45
     - 40
     - the same time at a faster core

The shift of the ECO aims rests on the latencies measured with the read loop probe at the
three periods: the start requests of a realignment reach the partitions about 4 line cycles
and 17 core cycles after the line edge that drives the latest J1, and ``GROUP_STATUS`` shows
the group aligned about 12 line cycles and 22 core cycles after it. With the shift, the line
reset and the ``CONFIG`` write of ``arm_reset`` land 2 to 3 core cycles after the last start
request at 8.70 and 9.71 ns and 3 to 4 at 12.0 ns, over 8 seeds each. Every shift and every
widened bound is exactly 0 at 9.71 ns.

These places were judged to hold at any core period up to the line period:

* The watchdog counts line cycles, and each reset is held for 16 edges of both clocks.
* The random phases before a reset are drawn within a line cycle from a line edge, and the
  line clock starts at a random phase to the core clock.
* The read loop probe's 7 and 5 cycles and its drain run of 16 issues count the core
  pipeline alone.
* The drain window comes from the words written when the drain starts, in line time. The
  drain takes one word a core cycle, faster than the line brings words at any core period
  under 53.4 ns, so the samples inside the window lie inside the real drain.
* The line-cycle windows of the vectors (a counter read quiet from 60 line cycles before to
  250 after, the peak-occupancy latency of 120 line cycles, the overflow stall, the reset
  windows and the realignment bounds) cover latencies of both clocks. A faster core shortens
  them. At 12.0 ns all pass. Periods between 12.0 and 12.86 ns were not run.
* ``start_lom``'s loss of lock comes 11 line cycles after the J1 and reaches the scheduler,
  by estimate, some 19 line cycles and 5 core cycles after it. That lies between the start
  requests and the arm at all three periods, and the case passes at each.
* ``mode_restart`` aims its writes by time in both clocks already, and its tries one line
  cycle apart expect different counts, so a missed aim fails.
* The wait of 32 core cycles after each reset covers the partitions' three line edges out of
  reset, and host words are taken by handshake.
* The generator's ``CORE_MHZ`` gives the notes ``load_cycles_model`` and
  ``core_cycles_per_word_at_line_rate`` in the workload's ``meta.txt``, which no check reads,
  so the vectors were not generated again.

The read loop probe had a fault of its own, found at 9.71 ns by the first run of the new
target. It marked every read in flight dropped before it timed the crossbar output, so a
word that stood there in the cycle of a loss of alignment, which the reinterleaver
discards, was taken for a word with no read:

.. code-block:: text

   [446635.7 ns] ERROR: read loop: crossbar word with no live read outstanding

It now times the crossbar output first. This changes no run in which the old probe passed.

The new target ``make bench-period PERIOD_NS=...`` runs the twelve runs of ECO 2's copy in
the four-state simulator at the given core period, with the read loop probe, and fails unless
every run passes and its read loop keeps 7 cycles.

The runs
--------

The slower period is 12.0 ns. It stays shorter than the line period of 12.86 ns, which the
design takes as the longer one (the Gray counts are bounded to the core period), and full
load is still 4.45 core cycles a word there, so a drain of one word a cycle clears a backlog.
It moves the ratio of the line period to the core period from 1.32 to 1.07, about as far as
8.70 ns moves it the other way (1.48).

``make bench-period`` on ECO 2's copy, in the four-state simulator with the probe, at the
seeds of sign-off's runs:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Period
     - Old testbench
     - New testbench
     - Workload: load, drain
   * - 8.70 ns
     - 11 of 12, ``workload`` fails the load
     - 12 of 12
     - 12,271 cycles for 2,001 words (6.132 a word, 53.352 ns), 368 for 368
   * - 9.71 ns
     - 11 of 12, ``reset_line`` fails in the probe
     - 12 of 12
     - 11,144 cycles for 2,029 words (5.492 a word, 53.331 ns), 398 for 398
   * - 12.0 ns
     - 11 of 12, ``reset_core`` fails ``mode_leave``'s window
     - 12 of 12
     - 8,896 cycles for 2,001 words (4.446 a word, 53.349 ns), 382 for 382

Each call took about 20 s on four cores. The old testbench's runs at 8.70 and 12.0 ns were
made without the probe. Every run keeps
its read loop at 7 core cycles. The ``reset_core`` and ``reset_line`` runs also pass at
seeds 1 to 8 at each period. The sign-off bench's own Verilator build of ``vcat_rx_eco2``,
run with ``+period_ns`` set to 8.70 and 12.0 ns, passes all twelve runs at both, with
12,272 cycles for 2,001 words (53.357 ns a word) at 8.70 ns. A ``meta.txt`` whose frame
ends from frame 10 on lie 30 words early makes the load bound fail at 8.70 ns:

.. code-block:: text

   load: 54.513 ns a group word at a core period of 8.700 ns, at most 53.405 ns (5.5 core cycles at 9.71 ns)
   ERROR: load: 8484 cycles of 8.700 ns for 1354 group words is over 53.405 ns a word, 5.5 cycles at 9.71 ns

No run failed for a fault of the RTL, so no known fault is added.

Unchanged at 9.71 ns
--------------------

The twelve runs at 9.71 ns give the same log before and after the change, at the same
seeds, with one line added to the workload run on purpose:

.. code-block:: text

   load: 53.354 ns a group word at a core period of 9.710 ns, at most 53.405 ns (5.5 core cycles at 9.71 ns)

This was compared in these builds:

* sign-off's bench, ``signoff run ... --only lock,design,bench``, of ``vcat_rx_eco2`` and of
  ``vcat_au4_eco2``: PASS before and after, every ``FIGURE`` line the same
  (``bench_load_cycles=10995 bench_load_words=2001 bench_drain_cycles=398
  bench_drain_words=398 bench_cycles=23191``), and no other line differs but Verilator's
  walltime;
* the four-state simulator, without the probe, on release 1.0's testbench and on ECO 1's copy: no
  other line differs but the paths of the files;
* ``make bench-period PERIOD_NS=9.71`` on ECO 2's copy, with the probe: the same, but for
  the probe's fault above in ``reset_line``, where the failing run's error goes and its count
  becomes 2,707 reads timed and 9 dropped against 2,706 and 10.

``make known-misses`` still finds release 1.1's two cases failing exactly as listed, and
``make known-misses KNOWN_MISS_ECO=2`` passes ECO 2's six.

The old check was ``real'(cycles) > 5.5 * real'(span)``. At 9,710 ps the new one,
``2 * cycles * 9710 > 11 * 9710 * span``, is the same inequality in integers. Each other
bound and aim is changed by a term that is 0 at 9,710 ps.

The patched copies
------------------

``eco/eco1/tb.patch`` and ``eco/eco2/tb.patch`` were written again with ``diff -ruN`` from
the edited trees, each file keeping the time stamp that the old patch gave it. Written from
the old trees the same way, both come out byte for byte as they were. ``eco/eco2/tb.patch``
changes only in its line offsets, and ``eco/eco1/tb.patch`` also takes the shift of the ECO
aims, which ECO 1's test patch brought in.

``diff -r`` of ECO 1's old and new patched copy (``build/eco1/src``) and of ECO 2's
(``build/eco2/src``) name the same four files of ``tb/`` and are the same apart from line
numbers. The RTL, ``tests/`` and ``model/`` of both copies are byte for byte as before, and no
layout's make digest reads the testbench. ECO 2's, with the old copy as ``old`` and the new
as ``new``:

.. code-block:: text

   diff -r old/tb/vcat_rx_tb.sv new/tb/vcat_rx_tb.sv
   504a505,509
   >   // Full STM-4 load is one group word every 5.5 core cycles at 9.71 ns, 53.405 ns, and the bound
   >   // keeps that time at any core period. It is compared in integers, twice the cycles times the
   >   // period against 11 times 9,710 ps a word, so at 9.71 ns it is exactly 5.5 cycles a word.
   >   localparam longint LOAD_HALF_CYCLES = 11;
   >
   592,593c597,603
   <     if (real'(cycles) > 5.5 * real'(span))
   <       fail($sformatf("load: %0d cycles for %0d group words is over 5.5 cycles a word", cycles, span));
   ---
   >     note($sformatf("load: %0.3f ns a group word at a core period of %0.3f ns, at most %0.3f ns (5.5 core cycles at %0.2f ns)",
   >                    real'(cycles * core_period_ps) / real'(span) / 1000.0, core_period_ps / 1000.0,
   >                    real'(LOAD_HALF_CYCLES * REFERENCE_PERIOD_PS) / 2000.0, REFERENCE_PERIOD_PS / 1000.0));
   >     if (2 * cycles * core_period_ps > LOAD_HALF_CYCLES * REFERENCE_PERIOD_PS * span)
   >       fail($sformatf("load: %0d cycles of %0.3f ns for %0d group words is over %0.3f ns a word, 5.5 cycles at %0.2f ns",
   >                      cycles, core_period_ps / 1000.0, span, real'(LOAD_HALF_CYCLES * REFERENCE_PERIOD_PS) / 2000.0,
   >                      REFERENCE_PERIOD_PS / 1000.0));
   823a834,849
   >   // These aims and bounds, and those of start_in_reset and mode_leave, are counted at 9.71 ns. The
   >   // start requests reach the partitions about 4 line cycles and 17 core cycles after the J1's edge,
   >   // and the group shows aligned about 12 line cycles and 22 core cycles after it (runs at 8.70,
   >   // 9.71 and 12.0 ns). At another core period an aim moves by the core cycles that the first 4 line
   >   // cycles gain or lose there, and a bound on the alignment by those of the 12.
   >   localparam int START_LINE_CYCLES = 4;
   >   localparam int ALIGN_LINE_CYCLES = 12;
   >
   >   // Give the core cycles that a count of line cycles takes at the run's period less those it takes
   >   // at 9.71 ns, rounded, so exactly 0 at 9.71 ns.
   >   function automatic int line_shift(int line_cycles);
   >     longint line_ps = longint'($floor(LINE_PERIOD_NS * 1000.0 + 0.5));
   >     longint change = line_cycles * line_ps * (REFERENCE_PERIOD_PS - core_period_ps);
   >     return int'($floor(real'(change) / real'(core_period_ps * REFERENCE_PERIOD_PS) + 0.5));
   >   endfunction
   >
   935c961
   <     if (delta < ARM_ALIGN_MIN || delta > ARM_ALIGN_MAX)
   ---
   >     if (delta < ARM_ALIGN_MIN + line_shift(ALIGN_LINE_CYCLES) || delta > ARM_ALIGN_MAX + line_shift(ALIGN_LINE_CYCLES))
   937c963
   <                      delta, ARM_ALIGN_MIN, ARM_ALIGN_MAX));
   ---
   >                      delta, ARM_ALIGN_MIN + line_shift(ALIGN_LINE_CYCLES), ARM_ALIGN_MAX + line_shift(ALIGN_LINE_CYCLES)));
   941c967
   <     at_time = j1_time + arm_reset_at * core_period_ns;
   ---
   >     at_time = j1_time + (arm_reset_at + line_shift(START_LINE_CYCLES)) * core_period_ns;
   967c993
   <     at = j1_core + arm_config_at;
   ---
   >     at = j1_core + arm_config_at + line_shift(START_LINE_CYCLES);
   1083c1109
   <     if (delta < ARM_ALIGN_MIN || delta > ARM_ALIGN_MAX)
   ---
   >     if (delta < ARM_ALIGN_MIN + line_shift(ALIGN_LINE_CYCLES) || delta > ARM_ALIGN_MAX + line_shift(ALIGN_LINE_CYCLES))
   1085c1111
   <                      delta, ARM_ALIGN_MIN, ARM_ALIGN_MAX));
   ---
   >                      delta, ARM_ALIGN_MIN + line_shift(ALIGN_LINE_CYCLES), ARM_ALIGN_MAX + line_shift(ALIGN_LINE_CYCLES)));
   1089c1115
   <     at_time = j1_time + start_reset_at * core_period_ns;
   ---
   >     at_time = j1_time + (start_reset_at + line_shift(START_LINE_CYCLES)) * core_period_ns;
   1340c1366
   <     at = j1_core + write_at;
   ---
   >     at = j1_core + write_at + line_shift(START_LINE_CYCLES);
   1407c1433
   <     if (delta < LEAVE_ALIGN_MIN || delta > LEAVE_ALIGN_MAX)
   ---
   >     if (delta < LEAVE_ALIGN_MIN + line_shift(ALIGN_LINE_CYCLES) || delta > LEAVE_ALIGN_MAX + line_shift(ALIGN_LINE_CYCLES))
   1409c1435
   <                      delta, LEAVE_ALIGN_MIN, LEAVE_ALIGN_MAX));
   ---
   >                      delta, LEAVE_ALIGN_MIN + line_shift(ALIGN_LINE_CYCLES), LEAVE_ALIGN_MAX + line_shift(ALIGN_LINE_CYCLES)));
   1897c1923
   <     repeat (40) @(posedge clk_core);
   ---
   >     repeat (core_cycles_at_period(40)) @(posedge clk_core);
   2122a2149,2151
   >
   >     // The simulator rounds each half period to a picosecond, and the bounds take that period.
   >     core_period_ps = 2 * longint'($floor(core_period_ns * 500.0 + 0.5));
   diff -r old/tb/vcat_tb_monitor.sv new/tb/vcat_tb_monitor.sv
   20c20,21
   <   // offered before it counts as overtaking it.
   ---
   >   // offered before it counts as overtaking it. The count is set at 9.71 ns, and a faster core
   >   // clock gets the same time.
   45c46
   <     if (offered > reads_outstanding[0].accept_core_cycle + READ_PRIORITY_CYCLES)
   ---
   >     if (offered > reads_outstanding[0].accept_core_cycle + core_cycles_at_period(READ_PRIORITY_CYCLES))
   diff -r old/tb/vcat_tb_pkg.sv new/tb/vcat_tb_pkg.sv
   37a38,42
   >   // Core period of the run and the one at which the bench's bounds were set, in ps. The bench
   >   // sets the first from +period_ns.
   >   localparam longint REFERENCE_PERIOD_PS = 9710;
   >   longint core_period_ps = REFERENCE_PERIOD_PS;
   >
   84a90,103
   >   // Widen a bound of core cycles, set at 9.71 ns, to the same time at a faster core clock. The
   >   // waits it covers hold line cycles, which take more core cycles there.
   >   function automatic longint core_cycles_at_period(longint cycles);
   >     longint scaled = (cycles * REFERENCE_PERIOD_PS + core_period_ps - 1) / core_period_ps;
   >     return scaled > cycles ? scaled : cycles;
   >   endfunction
   >
   >   // Widen a bound of line cycles, set at 9.71 ns, in proportion to a slower core clock. The
   >   // latency it covers holds core cycles, which take more line cycles there.
   >   function automatic longint line_cycles_at_period(longint cycles);
   >     longint scaled = (cycles * core_period_ps + REFERENCE_PERIOD_PS - 1) / REFERENCE_PERIOD_PS;
   >     return scaled > cycles ? scaled : cycles;
   >   endfunction
   >
   610a630,632
   >   // Line cycles that a J1 event may take to reach the core counter and a read of it, 8 at 9.71 ns
   >   localparam int J1_MARGIN_CYCLES = 8;
   >
   677,678c699,701
   <         int high = j1_events(0, issue.clear_cycle, line_cycle, 8);
   <         int low = j1_events(0, issue.clear_cycle, issue.accept_cycle, -8);
   ---
   >         int margin = int'(line_cycles_at_period(J1_MARGIN_CYCLES));
   >         int high = j1_events(0, issue.clear_cycle, line_cycle, margin);
   >         int low = j1_events(0, issue.clear_cycle, issue.accept_cycle, -margin);
   diff -r old/tb/vcat_tb_read_loop.sv new/tb/vcat_tb_read_loop.sv
   60,63d59
   <       // mark reads that the group's loss of alignment drops
   <       if (flush === 1'b1)
   <         foreach (reads[i]) reads[i].dead = 1;
   <
   133a130,135
   >
   >       // Mark the reads that the group's loss of alignment drops only after timing the crossbar
   >       // output. A word that stands there in the cycle of the flush has made its loop, and the
   >       // reinterleaver discards it.
   >       if (flush === 1'b1)
   >         foreach (reads[i]) reads[i].dead = 1;

Sign-off's checks with the changed testbench
--------------------------------------------

Runs V1 to V6 ran sign-off's lock, design, bench, coverage and mutant checks of each of the
six configurations on commit ``0dbdcf1`` (``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants``, four jobs each, two configurations side by side, 9:22
to 10:27). Each passed all five checks. Every figure equals that of the same configuration's
whole run in REL12 (release 1.2, the old testbench), and each draw left exactly the
survivors that REL12 left:

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Lines / branches (%)
     - Mutants, all / control (%)
     - Load, drain (cycles for words)
   * - V1
     - vcat_au4
     - 100.0 / 93.0
     - 90.0 / 85.0
     - 10,995 for 2,001, 398 for 398
   * - V2
     - vcat_rx
     - 99.1 / 95.6
     - 86.7 / 75.0
     - 10,995 for 2,001, 398 for 398
   * - V3
     - vcat_au4_eco1
     - 100.0 / 93.3
     - 100.0 / 95.0
     - 10,995 for 2,001, 398 for 398
   * - V4
     - vcat_rx_eco1
     - 99.1 / 95.6
     - 86.7 / 95.0
     - 10,995 for 2,001, 398 for 398
   * - V5
     - vcat_au4_eco2
     - 100.0 / 93.4
     - 96.7 / 95.0
     - 10,995 for 2,001, 398 for 398
   * - V6
     - vcat_rx_eco2
     - 99.2 / 95.8
     - 90.0 / 95.0
     - 10,995 for 2,001, 398 for 398

The verdict of each run is SIGNOFF PARTIAL, as for every run that leaves checks out, with
5 passed.

CI with the changed testbench
-----------------------------

C8 ran ``.ci/run`` on a clean clone of commit ``8cf881f`` with an empty ``HOME``, pinned to
eight cores while other runs used the rest: pass in 20 min 48 s. C9 ran it on a clean clone
of commit ``8be8411``, which adds the grade trial's make include, on the whole machine:
pass in 17 min 0 s, every sign-off check of the CI runs passing.
C10 ran it on a clean clone of commit ``2dfec9b``, with the grade trial's third round: pass
in 18 min 15 s.

Open
----

* ``arm_record`` starts its line 2.8 ns after a core edge, and the case's 18 slots put its
  record into the cycle of the arm's check at 9.71 ns. At another period the case passes,
  but whether it reaches that cycle is not known. Only a probe of the record queue would
  show it, and a period of its own would need other slots in the vectors.
* ``arm_reset``'s check that the reset or write lies from 1 cycle before the last start
  request to 7 after it is the window of 9.71 ns. At 12.0 ns it may be about a cycle too
  wide.
* The latencies behind the aims' shift are fitted from three periods and are estimates.
* The grade's limits must give the load as a time. The locked goal
  ``load_cycles_per_word`` of at most 5.5 is a cycle figure, which a run at 8.70 ns
  (6.13) would miss.
