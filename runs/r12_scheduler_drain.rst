R12 Read scheduler: drain at one word a cycle, and its review
=============================================================

The locked goal ``drain_cycles_per_word`` (at most 1.0) failed on the workload run of S4: 449 core
cycles for 411 words. The bench showed two idle cycles at each frame boundary, where the scheduler
fetched the next frame's order and start only once the current frame had ended, and one issue slot
for each start or stop request, which took the place of a read. A removed member's boundary record
was also waited for at the first boundary of the drain.

Change
------

The specification was changed first (section Changes since the RTL freeze, rows F1 to F5): the next
frame's order and start are prepared during the current frame and the switch is planned one read
ahead (F1); the next frame's order is taken once its payload members hold SQ 0 up to the EOS member
(F2); start and stop requests leave from a control register of their own beside the issue register,
and take a partition's request register in a cycle without a read there (F3). Two weaknesses were
fixed with it: only payload members' faults realign the group (F4), and frames that an overflow may
have cut are marked lost (F5). The read loop keeps its seven registers, and the partition is unchanged.

Review
------

A review against the requirements and the changed specification alone found twelve cases, W1 to
W12 of *Sulfur-VCAT design review*. Five were serious: a group of IDLE members that never ended its
empty frame (W1), members outside the payload that gated the alignment and paced the reads (W2), a
lost record of such a member that stopped the reads (W3), a member armed after the group left
alignment (W4), and an unplanned switch when the latest member is removed at the second-last
position (W5). The specification and then the RTL were fixed (rows F6 to F11); W6, an overflow at
the arm, needs a partition change and is stated with its consequence. The read-path model found
one more hole in the first fix of W2 (its finding R9), fixed in the same change.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL (``e1bae13``)
     - F1 to F5 (``718cc7d``)
     - F1 to F11 (``73a05c4``)
   * - Drain at the ports (cycles / words)
     - 449 / 411 (interpolated)
     - 422 / 411 (interpolated)
     - 398 / 398, 1.000 (exact, R13)
   * - Drain, probe's whole count
     - 443 / 411
     - 411 / 411
     - 408 / 408
   * - Load (cycles / words)
     - 11,144 / 2,029
     - 11,144 / 2,029
     - 10,995 / 2,001 (window of R13)
   * - Top's synthesized cells
     - 32,145
     - 33,881
     - 34,153
   * - ``make model``, read path
     - 2 models pass
     - 5,036,028 states, 221 s
     - 5,153,234 states, 242 s

The drain figures of the first two columns came from the testbench's interpolated counter samples,
which overstated the drain by 6 to 11 cycles (R13 changed the measurement). The probe's whole count
covers the drain from its first to its last word.

Left open: the residual costs that the specification states (a group of one payload member loses one
cycle a frame; a group wholly in one partition one cycle for each start or stop, since the partition's
request port is frozen), W6, and bench runs for W1, W3, W4, W5 and W8, which the reference model and
the read-path model cover in part. The read-path model takes 242 s of its five minutes.
