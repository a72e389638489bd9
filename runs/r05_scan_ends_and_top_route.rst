R05 Scan chain ends and the top's global route
==============================================

Commits ``add4c74`` to ``2686856``, ``make final-au4 final-rx`` and ``make checks``.

Cause
-----

The project's four-state simulation of the routed top failed::

   checked 600 core cycles: 600 with an unknown control output, 6 read returns, 2 ID values right
   FOUR STATE FAIL

``scan_out[3]``, ``[7]``, ``[11]`` and ``[15]`` stayed unknown after reset in the
functional mode. Chain 3 of each partition ended on a record-queue register, which
only the clear of both domains in reset reaches, through logic. The stitcher now
ends each partition chain on a flop whose reset traces through buffers to a reset
port (commit ``add4c74``, refined in ``2686856``).

The new partition views left the top's global route over capacity by one track, at
two to four gcell edges at the partition pins and in the band's northeast corner::

   Route: 2 gcell edges over their capacity after the last global route

The stage refuses such a route. A lower placement density and a placement blockage
in the corner each made it worse (149 nets then had to pass east of partition 3,
and 11 edges overflowed) and were dropped. Metal2, which carries most pin access,
keeps a reserve of 0.3 instead of 0.4 at the top; the global route then has no
overflow, and the detailed route ends with no violation.

Result
------

============================== ============== ==============
Figure                         Before         After
============================== ============== ==============
Four-state reset simulation    FAIL           PASS
Scan shift, top                PASS, 20 chains PASS, 20 chains
Top global route overflow      2 edges        0
Top setup, slow, clk_core      (not routed)   +0.930 ns
Top hold, fast, clk_core       (not routed)   +0.095 ns
Flat skew, slow, core / line   (not routed)   0.450 / 0.445 ns
Flat insertion, slow           (not routed)   2.955 / 3.200 ns
============================== ============== ==============
