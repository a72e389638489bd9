R13 Testbench: read loop, drain measurement and mutant survivors
================================================================

Read loop
---------

The seven-cycle read loop held by construction and was measured nowhere. A probe
(``tb/vcat_tb_read_loop.sv``), bound into the read path, now times every read from the scheduler's
issue register to the crossbar's output register, for each of the 16 banks, checks the request
register, the partition's return and the order of the data, and fails a read over 7 core cycles or
one that never returns. Sign-off's bench may not reach inside the design, so ``make read-loop`` runs
the workload with the probe in the simulator of its own. It was seen to fail with one cycle added to
the output time (``FIGURE read_loop_cycles 8``) and with the issue moved a cycle earlier.

::

   FIGURE read_loop_cycles_p0_b0 7   ... every bank of every partition 7
   FIGURE read_loop_cycles 7
   FIGURE read_loop_drain_cycles 7
   read-loop: PASS, every read returned within 7 core cycles

At the slow corner, flat, with the macro's derated clock-to-output of 7.844 ns, the loop's worst
stage slacks are:

=============================================== ======== ========
Stage                                           Setup    Hold
=============================================== ======== ========
1 issue to request register                     +1.782   +0.897
2 request to partition input                    +7.538   +0.549
3 partition input to delay buffer               +5.171   +0.979
4 delay buffer to capture register              +1.455   +6.832
5 capture to partition return                   +4.881   +0.578
6 partition return to top return                +7.048   +0.845
7 top return to crossbar output                 +3.334   +1.492
=============================================== ======== ========

Stage 4, the known clock-corner risk, keeps 1.455 ns; the capture registers are clocked 0.42 ns after
their macro's ``B_CLK``.

Drain at the ports
------------------

The testbench measured the drain from counter reads about 16 cycles apart and interpolated its start
across a gap of 108 cycles, where reads waited behind frames on the output: 422 cycles for 411 words
on the changed RTL, against 411 in the probe. A read of a top register returns the value after the
edge at which its command is taken, so each read is now stamped with that cycle; the counter is read
every 4 cycles through the drain, and the figure is taken between the first and the last read inside
the drain, without interpolation: 398 cycles for 398 words. All 389 counter samples of the run equal
the probe's count up to their cycle. A scheduler copy that idles once in the drain gave 398 cycles for
397 words and failed.

Runs and mutants
----------------

Sign-off allows twelve bench runs. ``overflow_realign`` replaced ``overflow`` (an overflow that alone
takes the group out of alignment, an overflow of member 1 of partition 1 with ``out_ready`` held, and
the realignment after it with no refused word delivered), ``lcas`` took in a removed member that loses
lock, ``gfp`` sends a 4,048-byte frame through three members behind a held frame, and ``jump``
disables the group near each arm.

.. list-table::
   :header-rows: 1

   * - Draw of the top
     - All (26 of 30 needed)
     - Control (14 of 20)
     - Survivors
   * - S4 (bench ``3da4a05``)
     - 24
     - 15
     - 10, 23, 29, 8, 13, 7
   * - bench ``32bd210``, RTL F11
     - 26
     - 15
     - all: 0, 10, 23, 29; control: 92, 93, 99, 107, 108

Mutant 13 is caught by the overflow of member 1 of partition 1, 8 by the overflow that alone ends
the alignment, and 7 by the held frame in ``gfp``. Survivors: 10 clears a Gray read count in a reset
of both domains, which every arm reloads before use; 23 is the carry of a counter past 65,280
refused writes, about 3 ms of line time; 29 guards a FIFO overrun that a correct credit never lets
happen; 0 flips bit 9 of the scheduler's re-lock flags, the member that loses lock in ``lcas``, and a
try with that member going DNU after it locked again did not separate it. The design was not changed
for any of them.

Left open: the bench takes 43 to 46 s of simulation against sign-off's 40 s advice; the edges of the
drain (its first 7 and last 2 cycles) lie outside the port window; the protocol-model cases R3, L1 and
V1 of *Sulfur-VCAT design review* are not reached from the ports.
