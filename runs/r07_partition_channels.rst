R07 Partition channels and outline
==================================

Three floorplans of ``vcat_au4`` on top of commit ``741fc98``, each judged at
placement and global route before any detailed route, then the chosen one through
``make final-au4`` and sign-off's ``slack`` and ``electrical`` checks.

Cause
-----

The locked outline goal allows the partition a die of 1,690,000 um2 at most, which is
the 1.6:1 outline at the starting utilization of 52%. The two channels of the
delay-buffer column were 60 um high, a figure taken from the plan and never derived.
With them the column alone fixed the outline at 1,046.88 x 1,674.54 um
(1,753,041 um2), and the cells filled only 46.6% of it.

Attempt a: channel height from the mouth's wires
------------------------------------------------

Every wire between the two buffers that face a channel and the logic column leaves
the channel through its mouth, on the east side. The tied pins (``*_BM``,
``*_BIST_*``, ``B_DIN``, ``*_DLY`` and the unused enables, 258 a buffer) get a tie
cell each at the pin and do not cross.

===================================== ============ ============
Wires at one mouth                    One buffer   Two buffers
===================================== ============ ============
write data ``A_DIN``                  32           64
write address ``A_ADDR``              10           20
write enable (``A_MEN``, ``A_WEN``)   1            2
read address ``B_ADDR``               10           10 (one bus)
read enable (``B_MEN``, ``B_REN``)    1            2
read data ``B_DOUT``                  32           64
clocks ``A_CLK``, ``B_CLK``           2            4
total                                              166
===================================== ============ ============

Only Metal3 and Metal5 run east and west across the mouth, both at a pitch of
0.42 um. The global route keeps 10% of Metal3 in reserve, which leaves 2.14 tracks a
micron. On Metal5 the grid's straps (two of 2.2 um every 37.8 um, 2.62 um each with
their spacing) take 13.9%, which leaves 2.05 tracks a micron. The 166 wires at 90% of
these 4.19 tracks a micron need a channel of 44.0 um. The column is then
4 x 385.37 + 2 x 44.0 + 2.0 = 1,631.48 um high, 432 rows. At 432 rows the rows
outside the column hold the cells at 52%, so the floorplan now widens the two channels
to the height that the whole rows leave, 44.73 um, and the outline is
1,025.76 x 1,640.52 um (1,682,780 um2).

The global route overflowed at both mouths::

   Route: 3 gcell edges over their capacity after the last global route
   [INFO GRT-9011] Tightest area (648.0, 403.2) (676.8, 432.0) um: 125% of what detailed routing can fill; 1.3% of the die is above 100%.

Of the 173 and 185 nets across the two mouths, only 29 and 35 reach a buffer. The
placer had left 35 and 36 of the 154 write and capture register cells of each channel
in the logic column, and had put other logic into the channels, so the registered
buses crossed the mouths beside wires that need not pass there. The stage refused the
route, so attempt a was not routed.

Attempt b: one registered bus a buffer through the mouth
--------------------------------------------------------

The floorplan of attempt a, with each buffer's write registers (``g_bank[b]``), its
capture registers (``u_capture_b``) and the logic that serves only them (their hold
multiplexers) held in a region over the channel that the buffer faces, 449 and 446
cells at the floorplan and 473 and 461 once global placement has run. A region is
closed to every other cell, and kept to the end it pushed out of the channel every
cell made after the floorplan. In a first try, which by a name mismatch held only the
capture registers, the ties of the 516 tied pins of each channel stood in the logic
column, and 874 nets crossed a mouth. With the ties made at the floorplan and held in
the regions too, the repair and clock buffers still stood outside, and 534 nets
crossed. A region that only suggests the place left 298. Each of these failed at
global route. The placement step therefore lifts the regions right after global
placement (``released_regions`` in the partition's settings), once the registers have landed and before
the ties, buffers and clock trees are made. The channels then hold their registers,
ties and clock subtrees, and the other logic stays out.

::

   Placement: the 473 cells of channel_0 placed, and its region lifted
   Route: 0 gcell edges over their capacity after the last global route
   [INFO GRT-9011] Tightest area (648.0, 388.8) (676.8, 417.6) um: 112% of what detailed routing can fill; 1.0% of the die is above 100%.

160 and 161 nets cross the mouths. The write side needs one shared bus (32 data and
10 address bits) and a bank enable for each buffer, the read side the read address,
the enables and the captured 32 bits of each buffer. Clock, reset, scan and repair
nets make up the rest.

Attempt c: two columns of turned buffers
----------------------------------------

The same outline with the buffers in two columns, turned so that their pin edges face
a central logic column of 241 um. Buffers 0 and 1 stand on the west edge (R90, pins
east), 2 and 3 on the east edge (R270, pins west), both pairs against the north edge,
with a band of 240 um across the whole width below them for the read loop and the
pins. Turned, the buffers' Metal4 supply pins run east and west, so the Metal5 straps
were set to a pitch of 35.36 um, VDD and VSS 8.84 um apart, on the rows of those pins.
A trial detailed route of this floorplan, before judging it, showed that the turned
Metal2 pins can be reached::

   Trial: 0 violations after detailed route
   Trial: 0 wiring faults

At global route one gcell edge overflowed at the south edge, where the pins, the read
loop's region and the band meet (tightest area 112% at (619.2, 0.0)). The capture
paths came out 0.06 ns worse than in attempt b. The grid generator made no vias where
the Metal5 straps run along the turned buffers' Metal4 pins, so the buffers' ``VSS!``
and ``VDDARRAY!`` stayed unconnected. The trial ran with the grid check turned off, on
copies of the scripts that were not kept. Besides the grid, this arrangement would
need the stage checks and the target check to accept turned buffers and a new pin
range.

Result
------

Attempt b is taken. It meets the outline goal, routes with no overflow, and keeps the
plan's column of unturned buffers with their straight Metal2 access.

============================== =============== ============ ============ ============
Figure                         Before (60 um)  a            b (taken)    c
============================== =============== ============ ============ ============
Die (um)                       1,046.88 x      1,025.76 x   1,025.76 x   1,025.76 x
                               1,674.54        1,640.52     1,640.52     1,640.52
Die area (um2)                 1,753,041       1,682,780    1,682,780    1,682,780
Channel (um)                   60.0            44.73        44.73        none
Utilization (target check)     46.6%           51.9%        51.9%        52.1%
Nets across each mouth         179 / 153       173 / 185    160 / 161
Placed WNS / TNS (ns)          +1.092 / 0      +0.992 / 0   +1.092 / 0   +1.096 / 0
Global route overflow (edges)  0               3            0            1
Tightest global-route area     111%            125%         112%         112%
Global-route setup / hold (ns) +1.295 / +0.101 +1.415 /     +1.414 /     +1.351 /
                                               +0.101       +0.100       +0.100
Routed setup / hold (ns)       +1.321 / +0.092 not routed   +1.433 /     trial only
                                                            +0.084
Router violations              0               not routed   0            0 (trial)
============================== =============== ============ ============ ============

Placed WNS is the placed design's own report, with ideal clocks and before timing
repair. Setup is at the slow corner and hold at the fast corner. In every attempt the
worst setup path is the read loop's macro cycle into the capture registers. Routed,
attempt b reads these slacks at each corner and mode:

======== ======== ================== ================== ================== ==================
Corner   Mode     clk_core setup     clk_core hold      clk_line setup     clk_line hold
======== ======== ================== ================== ================== ==================
slow     func     +1.433             +0.268             +4.913             +0.227
slow     shift    +25.882            +0.268             +25.183            +0.227
typ      func     +4.664             +0.153             +7.686             +0.157
typ      shift    +26.590            +0.153             +26.104            +0.157
fast     func     +6.342             +0.084             +9.312             +0.107
fast     shift    +26.977            +0.084             +26.651            +0.107
======== ======== ================== ================== ================== ==================

::

   Read loop: slow bank 0: B_CLK at 0.980 ns, 32 capture registers at 1.400 to 1.410 ns, read path slack 1.477 ns
   Read loop: slow bank 1: B_CLK at 0.990 ns, 32 capture registers at 1.380 to 1.380 ns, read path slack 1.433 ns
   Read loop: slow bank 2: B_CLK at 0.965 ns, 32 capture registers at 1.365 to 1.370 ns, read path slack 1.451 ns
   Read loop: slow bank 3: B_CLK at 0.965 ns, 32 capture registers at 1.355 to 1.360 ns, read path slack 1.443 ns

The read cycles gained about 0.1 ns on the layout before (1.32 to 1.41 ns). Their
capture registers are now clocked 0.39 to 0.43 ns after the macro, against 0.28 to
0.37 ns before.
Sign-off's timing checks on this layout::

   PASS  electrical   19 of 19 items passed, 54 s
   PASS  slack        42 of 42 items passed, 55 s
   figures: period_ns=9.71 setup_slack_ns=1.4405 hold_slack_ns=0.073176

The floorplan target check measures 51.9% and passes its utilization item, so the
item's row in the pending list goes.

Not checked
-----------

* The whole sign-off run (DRC, LVS, antennas, grid, IR drop, the outline goal among
  the goals) has not been run on this layout. The die area above is read from the DEF.
* Attempt c's pin access rests on the router's own check only, its supply pins were
  never joined to the grid, and it was not routed to the end.
* The congestion maps behind the judgement were drawn from the global route's
  segments with estimated capacities, by a script that is not part of the project.
* Each attempt was placed once, so the figures carry the spread of a single draw.
* The top has not been rebuilt on the new partition outline.

Buffers at the mouths
---------------------

Once each Gray count crossing was bounded to the core period, the layout of
attempt b stopped at global route, at the east end and the mouth of the south
channel::

   Route: 76 gcell edges over their capacity after the last global route
   [INFO GRT-9011] Tightest area (576.0, 388.8) (604.8, 417.6) um: 133% of what detailed routing can fill; 0.9% of the die is above 100%.

188 and 185 nets crossed the mouths, against 160 and 161 before. The extra nets
were the leaves of buffer trees on the channel registers' resets, scan enables and
hold-multiplexer selects. Timing-driven global placement buffers the netlist twice
while the regions still hold, and a buffer that it makes joins no group. A region
keeps such a buffer out, so the buffers that drive only a channel's cells waited at
its edge, each on a net of its own across the mouth. In the placed DEF, 72 and 41
of these placement buffers (``rebuffer*``) stood outside the two channels at x 695
to 784 um, driving only channel cells, where the earlier layout had 52 and 25.
Under the new bound the placer's timing passes differed (one at iteration 298 read
a worst slack of -0.638 ns and reweighted the nets, where none had read below
+1.09 ns before), and with them where the trees' leaves fell. The constraint did
not cause the overflow itself. With the flow as it was, placement seeds 2 and 3
overflowed under the old constraints too, on 19 and 1 gcell edges with 202 / 190
and 197 / 194 nets across the mouths, and on 22 and 115 edges under the new ones.
Seed 1 under the old constraints gave attempt b's layout again, so attempt b had
routed on a fortunate draw.

Placement now moves each buffer or inverter whose loads all belong to one released
region to the middle of those loads, inside the region, and adds it to the group,
from the leaves of a tree towards its root (``flow/region_buffers.tcl``, named by
``region_buffers`` in the partition's settings). It runs between global placement
and the release of the regions. Each tree then crosses a mouth once, on its root's
net::

   Placement: 310 buffers and inverters that serve only a region's cells moved into it
   Placement: the 643 cells of channel_0 placed, and its region released
   Route: 0 gcell edges over their capacity after the last global route
   [INFO GRT-9011] Tightest area (576.0, 403.2) (604.8, 432.0) um: 114% of what detailed routing can fill; 1.0% of the die is above 100%.

Other ideas were judged at placement and global route. Keeping the regions until
the end of placement, so that the repair ran with them, left the ties and repair
buffers of the channel registers outside (811 and 793 nets across the mouths), and
the path from ``u_bank_read.macro_valid_q`` into the capture registers missed setup
by 5.176 ns at placement. One more row of height widens each channel by 1.89 um,
but the width rounds up to 1,028.16 um, so the die (1,690,603 um2) exceeds the
outline goal, and the target check measures 51.2%, outside 52% +- 0.5 points. A
region adjustment of 0% on Metal3 over both channels, which should change nothing,
turned a layout that routes clean into one that overflows on 5 gcell edges (28 with
the same adjustment on Metal5), so the command does not act as a plain cut there,
and no region adjustment was set. Holding back 10% of Metal5 over the whole die,
in placement and global route, still routed clean with the fix, but cost 0.13 ns of
setup on global routes and gained no capacity, so the route adjustments stay as
they were. A second pass of the fix after the repair, with the regions held until
then, moved 29 or 30 more buffers on each seed, left the mouth counts as they were,
and cost 0.14 ns of global-route setup on seed 1, so it was not kept.

================================ ============== ============== ============== ==============
Figure                           Before         Fix (taken)    Regions to end One more row
================================ ============== ============== ============== ==============
Die (um2)                        1,682,780      1,682,780      1,682,780      1,690,603
Utilization (target check)       51.9%          51.9%          51.9%          51.2%
Buffers moved into the channels  none           310            none           314
Mouth nets, placed               188 / 185      138 / 138      811 / 793      144 / 140
Mouth nets, global route         185 / 149      145 / 142      not counted    not counted
Placed WNS / TNS (ns)            +1.096 / 0     +1.096 / 0     -5.176 /       +1.105 / 0
                                                               -61.820
Global route overflow (edges)    76             0              81             0
Tightest global-route area       133%           114%           133%           114%
Global-route setup / hold (ns)   +1.433 /       +1.429 /       +1.046 /       +1.338 /
                                 +0.100         +0.102         +0.100         +0.102
================================ ============== ============== ============== ==============

The fix also routed clean on placement seeds 2 and 3, where the flow without it
overflowed.

============================ ============== ============== ============== ==============
Seed                         2, before      2, fix         3, before      3, fix
============================ ============== ============== ============== ==============
Mouth nets, placed           181 / 175      139 / 140      176 / 172      145 / 140
Overflow (edges)             22             0              115            0
Tightest global-route area   128%           111%           136%           117%
Global-route setup (ns)      +1.369         +1.413         +1.371         +1.412
============================ ============== ============== ============== ==============

To gauge the margin, the clock-tree database of each layout was routed again with
an extra share of Metal3 and Metal5 held back over the whole die. The fix routed
clean with 6% held back on all three seeds. With 10% it routed clean on seed 2 and
overflowed on 4 and 27 edges on seeds 1 and 3. The layout before overflowed on 74 edges
with nothing held back, and the layout of attempt b under the old constraints
routed clean with 10%.

Routed, the fix reads these slacks::

   Timing: slow func clk_core: setup 1.455 ns, hold 0.343 ns, register clock arrivals 1.014 to 1.473 ns (mean 1.413, spread 0.459)
   Timing: slow func clk_line: setup 4.275 ns, hold 0.210 ns, register clock arrivals 1.093 to 1.448 ns (mean 1.391, spread 0.355)
   Timing: fast func clk_core: setup 6.357 ns, hold 0.090 ns, register clock arrivals 0.443 to 0.637 ns (mean 0.604, spread 0.194)
   Timing: fast func clk_line: setup 9.246 ns, hold 0.087 ns, register clock arrivals 0.479 to 0.620 ns (mean 0.599, spread 0.141)
   Read loop: slow bank 1: B_CLK at 1.010 ns, 32 capture registers at 1.420 to 1.430 ns, read path slack 1.459 ns
   Route: 0 violations, 0 wiring faults, 0 antenna violations

The target check passes all eight items (utilization 51.9%), the equivalence
checker proves the placed netlist equal to the RTL, and sign-off's timing checks
pass::

   PASS  electrical   19 of 19 items passed, 58 s
   PASS  slack        42 of 42 items passed, 58 s
   figures: period_ns=9.71 setup_slack_ns=1.4555 hold_slack_ns=0.087474

The line clock's slow setup reads 4.275 ns against 4.913 ns in attempt b. Its
worst path runs inside the line domain, from a read-count synchronizer through the
Gray decode into ``count_q``, and no crossing bound limits it.

Not checked after the fix
~~~~~~~~~~~~~~~~~~~~~~~~~

* The whole sign-off run has not been run on this layout, and the top has not been
  rebuilt on it.
* The mouth counts, the margin routes and the seed runs came from scratch scripts
  that are not part of the project. The seed runs used a copy of the placement
  script that took the seed from the environment, and the old constraints in a copy
  of the constraints folder.
* The buffers that repair and the clock tree make after the regions are released
  are not moved. 22 placement buffers still stand outside the channels, each
  driving only a repair buffer that the later repair placed inside.
