R04 Top from placement to a routed GDS
======================================

Commit ``a5dfbe3``, ``make final-au4 final-rx`` on 8 threads, 2 minutes 10 seconds
from RTL to both GDS files.

Placed timing
-------------

The placed top missed setup by 0.519 ns on ``clk_core``. The path ran from the
scheduler to the crossbar's return queue and zig-zagged across the south band,
about 700 um each way. The plan places the read loop's edge 1 and edge 6 registers
beside each partition's pins and edge 0 and edge 7 at the band's centre; the flow
now holds them there in regions, with each partition's line and reset registers.
Placed WNS became +0.345 ns; without the regions the same flow reads -0.565 ns.

Clock balance
-------------

The tree builder balanced each partition's clock pin against the partition's latest
register, but the partition clocks its delay buffers about 0.4 ns earlier than its
registers on purpose. Flat core skew came out between 0.60 and 0.77 ns. A new step
delays each partition pin by one to three buffers, until the middle of the
partition's latency window, read from its timing view, meets the middle of the
top's registers. Flat skew then met the 0.7 ns target.

Results
-------

============================ ============ ============
Figure                       clk_core     clk_line
============================ ============ ============
Placed setup                 +0.345 ns
After the tree, setup        +0.319 ns
Global route, setup          +0.641 ns
Routed setup, slow           +0.890 ns    +4.103 ns
Routed hold, fast            +0.062 ns    +0.083 ns
Flat skew, slow              0.495 ns     0.435 ns
Flat insertion delay, slow   3.22 ns      3.40 ns
============================ ============ ============

Global route had no overflow; detailed route ended with no violation. Sign-off's
``slack`` (45 items, +0.747 ns setup, +0.037 ns hold) and ``electrical`` (19 items)
passed. Hold into one FIFO data pin first missed by 5 ps in sign-off; the FIFO
macros' clock pins now get 0.1 ns of hold uncertainty in the layout constraints.

What was left
-------------

The reinterleaver sits at the west end of the band, against the plan's data-flow
order, so two buses cross the band. Four region placements east of the centre
overflowed the global route or lowered slack, so it stays there; timing meets.
The flat figures above use the layout tool's extraction; sign-off extracts the
top's clocks about 0.2 ns later.
