R08 Timing correlation, Gray count bounds and the read loop
===========================================================

The signed-off layouts of run R06 (partition S3, top S4, layout of commit
``a2a7e25``) were timed again with changed constraints and report scripts, on
copies of the layouts. The routed timing reports (``make`` with the routed
databases held), the flat timing check and sign-off's ``crossings`` and timing
checks (``signoff run --only crossings,timing``) ran on those copies. Only the
trials of the cell area placed and routed anew.

Correlation of the routed reports
---------------------------------

The flow's routed report gave the top +0.930 ns of setup slack at the slow corner,
and sign-off +0.166 ns on the same layout. Both end on the scheduler's credit
register::

   flow      read_count[112] -> u_read_path.u_read_scheduler.credit_ok    0.930 slack (MET)
   sign-off  view_start[31]  -> u_read_path.u_read_scheduler.credit_ok    0.1658 slack (MET)

Clocks, derates, uncertainty, the partitions' timing views and the constraints
were the same in both. Read into the flow's timer, sign-off's parasitics gave
+0.164 ns, so the whole difference lay in the parasitics. It had two causes:

- Corner. The kit's extraction rules are nominal. Sign-off times the slow corner
  at 1.12 times the nominal capacitance and the fast corner at 0.88 times, while the
  flow's report used nominal capacitance at every corner. With the capacitance
  scaled, the layout tool's own extraction gave +0.350 ns.
- Extraction. From the same rules the layout tool's extractor reads far less wire
  resistance than OpenROAD's, which sign-off runs. On the net that drives the
  credit path's long wire (``_10811_``, 0.209 pF in both) the resistances added
  up to 556 ohm against 1,503 ohm. Taking the resistance from the technology LEF
  instead brought the layout tool's figure to +0.196 ns.

``flow/report_final.tcl`` now writes an OpenROAD session that reads the routed DEF
and extracts it with the platform's rules, scales the capacitance of the result
to the corner and reads it before the constraints. Its parasitics equal
sign-off's. The top's slow and typical files and the partition's fast file were
compared with sign-off's, and differ in no line but the date. The per-corner
files that the report writes (``6_final_CORNER.spef``) also feed the flat timing.

Slack at each corner, worst over all path groups, before and after, against
sign-off (S3, S4):

============================ ========== ========== ==========
Figure                       Before     After      Sign-off
============================ ========== ========== ==========
Top setup, slow, func        +0.930     +0.164     +0.166
Top hold, fast, func         +0.095     +0.055     +0.055
Top hold, slow, func         +0.300     +0.294     +0.294
Top setup, slow, shift       +26.535    +26.128    +26.128
Top setup, typical, func     +2.621     +2.591     +2.686
Top setup, fast, func        +3.229     +3.211     +3.285
Partition setup, slow, func  +1.321     +1.322     +1.322
Partition hold, fast, func   +0.092     +0.086     +0.086
Partition hold, slow, func   +0.229     +0.243     +0.243
Partition setup, slow, shift +25.884    +25.706    +25.775
============================ ========== ========== ==========

The paths between registers now agree with sign-off within 2 ps in every session
compared. The three rows that still differ, by 58 to 94 ps, end at ports
(``scan_out[13]`` of the top, a partition's ``scan_out``). Their budgets count from
a register that ``at_mean_arrival``, sign-off's procedure that the constraints
source, picks, and it picks differently in the layout tool and in sign-off's timer
(``u_read_path.write_count[66]`` against ``u_registers.cfg_members[2]`` at the
typical corner). The register paths of those sessions agree, +2.863 ns in both at
the typical corner and +3.442 against +3.441 ns at the fast one.

Gray count bounds
-----------------

Each crossing kept a bound of one period of its destination clock. The read
count steps on any core edge, 9.71 ns apart, but its bits into the line domain
were bounded to 12.86 ns, so two steps could be in flight at once. The Gray
counts now have bounds of their own, the smaller of the two periods (9.71 ns) in
both directions. That is the launching period of the read counts, and it leaves
the published write count, which steps at most once a line cycle, room for the
clock skew between the domains. The toggles, reset status and holding registers
keep their bounds. The reasons stand beside each exception in
``constraints/vcat_au4_crossings.sdc``.

On the routed partition at the slow corner the worst read count bit has 8.72 ns of
slack to its bound (0.57 ns from the Gray register to the first stage), and the
worst write count bit 8.83 ns. Sign-off's crossings and timing checks passed at
both levels (crossings, electrical, parasitics, corners, slack, exceptions,
clocks, constrained, sdc), the partition's::

   PASS  crossings    7 of 7 items passed, 26 s
   PASS  slack        42 of 42 items passed, 284 s
   PASS  exceptions   3 of 3 items passed, 438 s
   PASS  constrained  19 of 19 items passed, 438 s
   figures: period_ns=9.71 setup_slack_ns=1.3219 hold_slack_ns=0.086196 timed_endpoints=17084 exceptions=16 excepted_endpoints=960 max_delays_ns=62.57

and the top's::

   PASS  crossings    3 of 3 items passed, 104 s
   PASS  slack        45 of 45 items passed, 367 s
   figures: period_ns=9.71 setup_slack_ns=0.16575 hold_slack_ns=0.055496 timed_endpoints=60692 exceptions=8 excepted_endpoints=19818 max_delays_ns=62.57

The partition now has 16 exceptions, 12 before, so its next recorded run moves
that figure.

Read loop
---------

The flat timing check prints the read loop of the specification stage by stage
(top with the four routed partitions, slow corner, functional mode):

===== ================================= ======== ======== ===================================================
Stage Path                              Setup    Hold     Worst setup path
===== ================================= ======== ======== ===================================================
1     issue to request                  +5.191   +1.013   ``issue_addr[0]`` to ``g_request[3].request[13]``
2     request to partition input        +7.796   +0.533   ``g_request[1].request[9]`` to ``u_au4_1`` ``count_q[9]``
3     partition input to delay buffer   +3.439   +0.752   ``u_au4_1`` ``op_q[0]`` to ``u_dbuf_2`` ``B_MEN``
4     delay buffer to capture           +1.322   +6.868   ``u_au4_2`` ``u_dbuf_3`` ``B_DOUT[18]`` to ``u_capture_3.data_q[18]``
5     capture to partition return       +4.690   +0.471   ``u_au4_0`` ``u_capture_2.data_q[9]`` to ``return_data_q[9]``
6     partition return to top return    +7.359   +0.920   ``u_au4_3`` ``return_valid_q`` to ``g_return[3]`` clock gate
7     top return to crossbar output     +2.954   +1.468   ``return_valid[0]`` to ``word_valid``
===== ================================= ======== ======== ===================================================

Stage 4 includes the delay buffer's clock-to-output, 7.830 ns on its worst path
with the late derate (the specification's estimate is 7.85 ns). At the fast corner
the worst stage hold is +0.097 ns, in stage 2. With the scaled parasitics the flat
core skew at the slow corner is 0.525 ns and the insertion delay 3.220 ns (0.450
and 2.955 ns before), still within 0.7 and 5.1 ns.

Cell area of the top
--------------------

The synthesized netlist of this layout holds 703,051 um2 of cells (32,139 cells,
12,891 um2 of them buffers), and the routed top 956,755 um2 (the 686,588 um2 of
the run table is the earlier trial synthesis of R01). Each routed cell is counted
at its final size under the stage that added it:

==================================================== ======== ==========
Kind (stage)                                         Cells    um2
==================================================== ======== ==========
Scan flops in place of plain flops (floorplan)       9,883    +143,700
Synthesized buffers and inverters removed            -1,856   -15,918
Timing-driven placement's buffers (placement)        5,726    +44,052
Clock trunks, trees and partition delays (tree)      2,703    +38,656
Setup repair buffers and rebuilt logic (tree)        1,553    +10,088
Fanout and slew buffers (placement, tree)            742      +6,724
Fanout buffers on global routes (global route)       1,074    +8,248
Hold buffers and delay cells (tree, global route)    646      +6,383
Antenna diodes (global route)                        1,151    +6,265
Tie cells, one for each tied pin (placement)         528      +3,832
Port buffers (placement)                             120      +1,127
Resized synthesized logic                            273      +546
==================================================== ======== ==========

Five trials on copies of the layout database tested what timing gives back. Run
again from the placed database unchanged, the tree and global-route stages gave
exactly the signed-off area and slack, so the trials compare like with like.

=============================================== =========== ========== =================
Trial                                           Area (um2)  Setup (ns) Global route
=============================================== =========== ========== =================
Signed-off flow, at global route                956,755     +0.623     no overflow
Placement without its timing repair             953,939     +0.118     3 edges over
Setup repair of failing paths only (routes)     949,909     +0.525     1 edge over
Clock tree skew bound of 0.4 ns, not 0.25       950,156     +0.528     2 edges over
Power recovery on the routed top                953,378     +0.122     (not rerouted)
=============================================== =========== ========== =================

The setup column is the estimate on global routes, but for the last row, which is
the routed top on its extracted parasitics (+0.164 ns before).

Without the placement's repair, the repair after placement inserted 6,091
buffers instead and the top came out slower. With the looser skew bound the tree
itself grew by 1,205 um2, and the area came back from the repair on global routes,
as in the trial before it. The other trials free less than 1% of the area for 0.04
to 0.1 ns of setup slack, which the top's 0.166 ns at sign-off cannot spare, and
the global route overflowed in each trial that routed again. The scan flops, the
clock tree, the hold buffers, the diodes and the port buffers serve the scan,
clock, hold, antenna and port targets.

What was not checked
--------------------

The partition's timing views, which the top's reports and sign-off read alike,
are still written from the layout tool's nominal extraction at every corner, so
the top does not see the partition's slow-corner capacitance through them. Flat
timing does. The trials of the cell area stopped at global route and were not
taken through detailed routing or sign-off. Sign-off ran only its crossings and
timing checks.
