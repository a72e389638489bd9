R02 Partition from placement to a routed GDS
============================================

Commit ``0392d19``, ``make final-au4`` on 6 threads, about 40 seconds from
synthesis to GDS.

The first global routes of the partition overflowed. The congestion map and the
layout picture showed four causes, and each got its own fix:

* The 1.9 um strip between the die's west edge and the macro column (four tracks)
  served as a corridor between the two channels and overflowed. It is now closed to
  Metal2 and Metal4.
* The placer pulled the return register into the south channel, so the north
  channel's read data ran into the south channel's mouth. The read-loop registers and
  the bank multiplexer are now held in a region at the south end of the logic column.
* At a placement density of 0.65 the placer packed the south of the logic column and
  left its north third empty, with local Metal2 hot spots. The density is now 0.55.
* The channels can use only Metal3 and Metal5 across, so the route reserves were
  lowered to 0.4 on Metal2, 0.1 on Metal3 and Metal4 and 0 on Metal5.

After these the global route has no overflow and the detailed route ends with no
violation, no wiring fault and no antenna fault.

================================== ================= =================
Figure (slow corner setup, fast     clk_core          clk_line
corner hold)
================================== ================= =================
Placed setup (ideal clocks)         +1.083 ns         +4.609 ns
Routed setup                        +1.420 ns         +5.518 ns
Routed hold                         +0.130 ns         +0.106 ns
Register clock arrivals, spread     0.40 ns           0.37 ns
================================== ================= =================

The worst setup path is the macro read cycle, as planned: ``B_CLK`` to ``B_DOUT``
takes 7.84 ns with the derate, and the capture registers, on their own subtree in
the channel, are clocked 0.27 ns after the macro. All four banks read with 1.41 to
1.43 ns of slack.

Sign-off's ``--only slack,electrical`` passed on this layout (42 and 19 items).
