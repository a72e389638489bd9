==============================================================
R23: power at 103 MHz, step 1: measurement and lever trials
==============================================================

Release 1.2 draws 39.45 mW on the workload at the typical corner, the four partitions
included, and 4.43 mW a partition. This record finds where that power goes, tries the
levers that could cut it at the clock-tree stage and on one routed trial at each level,
and proposes the figures that a low-power implementation (``vcat_au4_lp`` and
``vcat_rx_lp``) can be held to. It releases nothing. The eight sign-off configurations,
their scripts, layouts and CI are unchanged, and the testbench is the lock's. The power
scripts, the trial's patch, settings and configurations, and the make targets are those
of commits ``86a7866``, ``df2f9f4``, ``35fd7af``, ``b7c127b``, ``dee5978``, ``d229980``,
``9dad403`` and ``787131f``.

The workload
------------

Sign-off's power check runs the bench's workload run (``+test=workload +seed=1``, case
``workload``) on the final netlist, with no cell delays, and reads the activity of every
pin over the whole run. The case is a VC-4-4v LCAS group at 3.45% overhead from which member
3 is removed, and the drain that follows. The run lasts 225.19 us, 23,191 core
cycles at 9.71 ns (``workload_ns`` 225,189). In the load window 2,001 group words leave in
10,995 core cycles, so 18.2% of those cycles carry a group word (one every 5.49 cycles),
and the drain delivers 398 words in 398 cycles. The rest of the run is reset,
configuration, alignment and the tail. Glitch power is left out, so every figure here
is an estimate of that kind.

Release 1.2's power by class
----------------------------

Runs P1 to P4 are ``signoff run ... --only power`` on release 1.2's routed levels and,
for reference, on the 115 MHz grade's (``make power-release``). At the top, sign-off
counts each partition with its own run's figure; the other classes are the top's own
cells. The top's internal, switching and leakage figures leave the partitions out.

.. list-table:: Sign-off power at the typical corner on the workload (mW)
   :header-rows: 1

   * - Run
     - Level
     - ``power_mw``
     - Internal
     - Switching
     - Leakage
     - Clock
     - Sequential
     - Combinational
     - Macro
     - Energy (nJ)
   * - P1
     - ``vcat_au4_eco2``
     - 4.432
     - 3.228
     - 1.197
     - 0.007
     - 1.958
     - 2.191
     - 0.266
     - 0.017
     - 998
   * - P2
     - ``vcat_rx_eco2``
     - 39.454
     - 16.036
     - 5.678
     - 0.014
     - 8.800
     - 11.604
     - 1.243
     - 17.808
     - 8,885
   * - P3
     - ``vcat_au4_g115``
     - 4.595
     - 3.380
     - 1.208
     - 0.007
     - 2.004
     - 2.353
     - 0.221
     - 0.017
     - 1,035
   * - P4
     - ``vcat_rx_g115``
     - 41.000
     - 17.120
     - 5.486
     - 0.013
     - 8.664
     - 12.747
     - 1.132
     - 18.457
     - 9,231

The top's macro class is the four partitions (4 x 4.432 mW) and the two FIFO macros
(0.081 mW). Its own logic therefore draws 21.73 mW, of which 20.40 mW is clock tree and
flip-flops. The grade draws 3.7% (partition) and 3.9% (top) more, mostly flip-flops at
the faster clock; its structure is the same.

Power by unit
-------------

``make power-breakdown`` runs ``flow/power_breakdown.py`` on sign-off's own
``power/instances.tsv`` and ``activity/activity.tcl`` of P1 and P2 with the routed
netlist. Each instance is given a unit by its path; clock-tree buffers below a unit's
clock gate count in that unit, and the ungated trees form rows of their own; anonymous
logic takes the unit of the registers that it feeds. The unit rows add to sign-off's
``power_mw`` exactly, and the script's classes reproduce sign-off's clock, sequential,
combinational and macro figures. It fails where the rows do not add up within 0.5%, and
was seen to fail on a cut ``instances.tsv`` and on a ``report.json`` with another total.

.. list-table:: Partition (P1), mW
   :header-rows: 1

   * - Unit
     - Clock tree
     - Clock gates
     - Flip-flops
     - Other logic
     - Macros
     - Total
     - Flip-flops (count)
   * - synchronizers
     - 0.000
     - 0.000
     - 1.050
     - 0.001
     - 
     - 1.050
     - 276
   * - clock tree ``clk_core``, ungated
     - 1.038
     - 
     - 
     - 
     - 
     - 1.038
     - 
   * - clock tree ``clk_line``, ungated
     - 0.777
     - 
     - 
     - 
     - 
     - 0.777
     - 
   * - count crossings
     - 0.003
     - 0.004
     - 0.304
     - 0.010
     - 
     - 0.320
     - 159
   * - line input
     - 
     - 
     - 0.142
     - 0.102
     - 
     - 0.244
     - 31
   * - bank reads and read capture
     - 0.005
     - 0.009
     - 0.168
     - 0.018
     - 
     - 0.200
     - 197
   * - write packer and buffer write
     - 0.021
     - 0.019
     - 0.105
     - 0.048
     - 
     - 0.193
     - 405
   * - arming
     - 0.002
     - 0.010
     - 0.156
     - 0.003
     - 
     - 0.171
     - 156
   * - record and config paths
     - 0.003
     - 0.008
     - 0.099
     - 0.007
     - 
     - 0.116
     - 410
   * - reset status
     - 
     - 
     - 0.086
     - 
     - 
     - 0.086
     - 22
   * - register slave
     - 
     - 0.002
     - 0.057
     - 
     - 
     - 0.059
     - 45
   * - member counters
     - 0.003
     - 0.042
     - 0.008
     - 0.006
     - 
     - 0.059
     - 864
   * - LCAS check
     - 0.001
     - 0.004
     - 0.003
     - 0.047
     - 
     - 0.054
     - 282
   * - H4 capture
     - 
     - 0.004
     - 
     - 0.019
     - 
     - 0.023
     - 69
   * - the four delay buffers
     - 
     - 
     - 
     - 0.005
     - 0.017
     - 0.022
     - 
   * - member status
     - 
     - 0.005
     - 0.014
     - 
     - 
     - 0.019
     - 105
   * - total
     - 1.854
     - 0.104
     - 2.191
     - 0.266
     - 0.017
     - 4.432
     - 3,021

.. list-table:: Top (P2), mW
   :header-rows: 1

   * - Unit
     - Clock tree
     - Clock gates
     - Flip-flops
     - Other logic
     - Macros
     - Total
     - Flip-flops (count)
   * - the four partitions (their own run, P1)
     - 
     - 
     - 
     - 
     - 17.727
     - 17.727
     - 
   * - clock tree ``clk_core``, ungated
     - 7.485
     - 
     - 
     - 
     - 
     - 7.485
     - 
   * - read scheduler
     - 0.023
     - 0.029
     - 2.996
     - 0.234
     - 
     - 3.282
     - 833
   * - member table
     - 0.003
     - 0.166
     - 1.903
     - 0.014
     - 
     - 2.086
     - 4,848
   * - rest of the read path
     - 0.011
     - 0.014
     - 1.465
     - 0.052
     - 
     - 1.543
     - 672
   * - output arbiter and output queue
     - 0.017
     - 0.004
     - 0.967
     - 0.041
     - 
     - 1.029
     - 303
   * - reinterleaver
     - 0.006
     - 0.153
     - 0.449
     - 0.199
     - 
     - 0.807
     - 817
   * - line input registers
     - 
     - 
     - 0.427
     - 0.342
     - 
     - 0.769
     - 75
   * - clock tree ``clk_line``, ungated
     - 0.665
     - 
     - 
     - 
     - 
     - 0.665
     - 
   * - payload and FCS check
     - 0.004
     - 0.002
     - 0.588
     - 0.053
     - 
     - 0.646
     - 174
   * - return crossbar and return queue
     - 0.018
     - 0.023
     - 0.472
     - 0.121
     - 
     - 0.634
     - 503
   * - FIFO credit
     - 
     - 
     - 0.523
     - 0.015
     - 
     - 0.538
     - 130
   * - frame FIFO and its macros
     - 0.007
     - 0.028
     - 0.311
     - 0.049
     - 0.081
     - 0.476
     - 344
   * - packer and CRC
     - 0.008
     - 0.002
     - 0.362
     - 0.011
     - 
     - 0.383
     - 141
   * - order builder
     - 
     - 
     - 0.323
     - 0.002
     - 
     - 0.325
     - 76
   * - header check
     - 0.039
     - 0.002
     - 0.208
     - 0.058
     - 
     - 0.307
     - 215
   * - delineator
     - 0.010
     - 0.002
     - 0.202
     - 0.011
     - 
     - 0.224
     - 105
   * - register links
     - 
     - 0.012
     - 0.197
     - 0.001
     - 
     - 0.210
     - 344
   * - descrambler
     - 0.014
     - 0.004
     - 0.091
     - 0.014
     - 
     - 0.123
     - 108
   * - registers
     - 0.021
     - 0.019
     - 0.027
     - 0.004
     - 
     - 0.072
     - 377
   * - host decoder
     - 0.003
     - 0.003
     - 0.043
     - 0.011
     - 
     - 0.060
     - 61
   * - reset synchronizers, reset and scan distribution, fill
     - 
     - 
     - 0.050
     - 0.013
     - 
     - 0.063
     - 12
   * - total
     - 8.335
     - 0.464
     - 11.604
     - 1.243
     - 17.808
     - 39.454
     - 10,138

By cell class the partition spends 1.854 mW in clock-tree buffers and inverters, 0.104 mW
in 71 clock gates, 2.191 mW in 3,021 flip-flops, 0.266 mW in other logic and 0.017 mW in
its four delay buffers. The top's own cells spend 8.335, 0.464 (285 gates), 11.604
(10,138 flip-flops), 1.243 and 0.081 mW. A flip-flop whose data stand still but whose
clock runs draws 4.42 uW of internal power on ``clk_core`` and 3.33 uW on ``clk_line``;
one behind a closed gate draws nothing measurable. The clock pins of the flip-flops
clocked every cycle therefore account for about 2.13 mW of the partition and 10.93 mW of
the top (an estimate: the data-still figure times their count).

The 20 largest instances of the partition are all clock-tree buffers of its ungated
trees, 44 to 21 uW each, 19 of them ``sg13g2_buf_16``. At the top the FIFO's two macros
are the only instances among the 20 that are not clock-tree cells. ``make
power-breakdown`` writes both levels' tables (``largest.rst``) beside the others.

.. list-table:: The top's 20 largest instances (P2)
   :header-rows: 1

   * - Instance
     - Cell
     - Unit
     - Internal (uW)
     - Switching (uW)
     - Total (uW)
   * - ``clkbuf_leaf_6_clk_core_trunk_013780``
     - ``sg13g2_buf_16``
     - clock tree clk_core
     - 15.83
     - 40.39
     - 56.22
   * - ``clkbuf_leaf_18_clk_core_trunk_013780``
     - ``sg13g2_buf_16``
     - clock tree clk_core
     - 15.84
     - 34.54
     - 50.38
   * - ``u_fifo.g_bank[0].u_ram.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - frame FIFO and its macros
     - 44.88
     - 0.64
     - 45.83
   * - ``clkbuf_12_5_0_clk_core_trunk_013780``
     - ``sg13g2_buf_16``
     - clock tree clk_core
     - 15.61
     - 26.01
     - 41.62
   * - ``clkbuf_13_0__f_clk_line_trunk_013787``
     - ``sg13g2_buf_16``
     - clock tree clk_line
     - 12.01
     - 29.32
     - 41.33
   * - ``clkbuf_2_0_0_clk_core_trunk_013780``
     - ``sg13g2_inv_16``
     - clock tree clk_core
     - 4.92
     - 36.16
     - 41.08
   * - ``clkbuf_10_9__f_clk_core_trunk_013780``
     - ``sg13g2_buf_16``
     - clock tree clk_core
     - 15.56
     - 23.91
     - 39.47
   * - ``clkbuf_12_2__f_clk_line_trunk_013787``
     - ``sg13g2_buf_16``
     - clock tree clk_line
     - 11.93
     - 27.11
     - 39.04
   * - ``clkbuf_6_0_0_clk_core_trunk_013780``
     - ``sg13g2_inv_16``
     - clock tree clk_core
     - 4.94
     - 32.37
     - 37.31
   * - ``clkbuf_leaf_54_clk_core_trunk_013780``
     - ``sg13g2_buf_16``
     - clock tree clk_core
     - 15.47
     - 21.59
     - 37.06
   * - ``clkbuf_leaf_12_clk_core_trunk_013780``
     - ``sg13g2_buf_16``
     - clock tree clk_core
     - 15.12
     - 21.40
     - 36.53
   * - ``clkbuf_5_4_0_clk_core_trunk_013780``
     - ``sg13g2_inv_16``
     - clock tree clk_core
     - 4.93
     - 30.49
     - 35.42
   * - ``clkbuf_leaf_17_clk_core_trunk_013780``
     - ``sg13g2_buf_16``
     - clock tree clk_core
     - 15.42
     - 19.63
     - 35.05
   * - ``clkbuf_9_1_0_clk_line_trunk_013787``
     - ``sg13g2_buf_16``
     - clock tree clk_line
     - 11.59
     - 23.23
     - 34.82
   * - ``u_fifo.g_bank[1].u_ram.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - frame FIFO and its macros
     - 33.72
     - 0.78
     - 34.81
   * - ``clkbuf_8_0_0_clk_line_trunk_013787``
     - ``sg13g2_buf_16``
     - clock tree clk_line
     - 11.81
     - 22.00
     - 33.81
   * - ``clkbuf_leaf_66_clk_core_trunk_013780``
     - ``sg13g2_buf_16``
     - clock tree clk_core
     - 15.34
     - 18.17
     - 33.51
   * - ``clkbuf_leaf_8_clk_core_trunk_013780``
     - ``sg13g2_buf_16``
     - clock tree clk_core
     - 15.33
     - 17.74
     - 33.07
   * - ``clkbuf_9_5_0_clk_core_trunk_013780``
     - ``sg13g2_buf_16``
     - clock tree clk_core
     - 15.35
     - 17.47
     - 32.82
   * - ``clkbuf_leaf_16_clk_core_trunk_013780``
     - ``sg13g2_buf_16``
     - clock tree clk_core
     - 15.33
     - 17.13
     - 32.46

Clock gating
------------

.. list-table:: Flip-flops behind a clock gate and clocked every cycle
   :header-rows: 1

   * - Level, unit
     - Flip-flops
     - Behind a gate
     - Every cycle
     - Gates
     - Every-cycle flip-flops (mW)
   * - partition, synchronizers
     - 276
     - 0
     - 276
     - 0
     - 1.050
   * - partition, count crossings
     - 159
     - 78
     - 81
     - 3
     - 0.298
   * - partition, arming
     - 156
     - 117
     - 39
     - 6
     - 0.151
   * - partition, bank reads and read capture
     - 197
     - 160
     - 37
     - 5
     - 0.147
   * - partition, line input
     - 31
     - 0
     - 31
     - 0
     - 0.142
   * - partition, other units
     - 2,202
     - 2,125
     - 77
     - 57
     - 0.295
   * - partition, total
     - 3,021
     - 2,480
     - 541
     - 71
     - 2.083
   * - top, read scheduler
     - 833
     - 156
     - 677
     - 12
     - 2.882
   * - top, member table
     - 4,848
     - 4,416
     - 432
     - 108
     - 1.864
   * - top, rest of the read path
     - 672
     - 332
     - 340
     - 8
     - 1.428
   * - top, output arbiter and queue
     - 303
     - 80
     - 223
     - 2
     - 0.912
   * - top, payload and FCS check
     - 174
     - 32
     - 142
     - 1
     - 0.560
   * - top, FIFO credit
     - 130
     - 0
     - 130
     - 0
     - 0.523
   * - top, line input registers
     - 75
     - 0
     - 75
     - 0
     - 0.427
   * - top, other units
     - 3,103
     - 2,629
     - 474
     - 154
     - 1.945
   * - top, total
     - 10,138
     - 7,645
     - 2,493
     - 285
     - 10.541

The gates that exist are open in few cycles. At the partition the member counters' 27
gates open in at most 4.3% of cycles, the write packer's 14 in 0.75% at the median and
23% at most, and the record, LCAS, H4 and status gates in under 1%. At the top the
member table's 108 gates and the reinterleaver's 96 open in at most 0.4% and 1.8%, the
read scheduler's 12 in 8.3%, and the deframer's single gates a unit in 10 to 14%, which
is the share of cycles that carry line data. The appendix lists each gate with its
``GATE`` duty and the share of ``CLK`` edges that pass it.

The candidates are the registers clocked every cycle that hold their value in most
cycles. Each is found from the netlist (a hold multiplexer or an enable that synthesis
left as logic) and from the activity (the share of cycles in which a bit changes). The
saving is estimated as the clock-pin power of each bit in the cycles in which its enable
is off, with the hold logic added back and one gate a register subtracted; the clock
tree's own saving is not counted.

.. list-table:: Largest candidates (estimated saving)
   :header-rows: 1

   * - Register
     - Unit
     - Bits
     - Changes in
     - Enable duty
     - Saving (uW)
   * - ``u_member_table.view_start``
     - member table
     - 156
     - 0.2%
     - none found
     - 652
   * - ``u_read_scheduler.read_count``
     - read scheduler
     - 156
     - 3.7%
     - 1.6%
     - 625
   * - ``u_read_path.write_count``
     - rest of the read path
     - 156
     - 4.3%
     - none found
     - 619
   * - ``u_read_path.published_count``
     - rest of the read path
     - 156
     - 4.3%
     - none found
     - 619
   * - ``u_read_scheduler.read_addr``
     - read scheduler
     - 144
     - 3.7%
     - 1.3%
     - 575
   * - ``u_queue.g_entry[*].data_held``
     - output queue
     - 128
     - 1.9%
     - 3.9%
     - 478
   * - ``g_entry[*].slot_lost``
     - member table
     - 96
     - 0.0%
     - 0.0%
     - 404
   * - ``g_entry[*].slot_valid``
     - member table
     - 96
     - 0.0%
     - 0.0%
     - 400
   * - ``u_return_crossbar.tag``
     - return crossbar
     - 72
     - 0.2%
     - 2.1%
     - 282
   * - ``u_order_builder.order``
     - order builder
     - 48
     - 0.0%
     - 0.1%
     - 205
   * - partition: ``u_event_sync.reference_q``
     - synchronizers
     - 24
     - 4.3%
     - none found
     - 61
   * - partition: ``u_bank_read.count_q``
     - bank reads
     - 13
     - 0.0%
     - none found
     - 50

At the top the 121 candidates with hold logic would save about 5.36 mW and the 114
without about 3.34 mW; at the partition 0.12 and 0.43 mW. Most of the partition's
candidates are synchronizer stages, Gray-count copies and reset-status registers beside
clock crossings, which are left as they are.

The macros are enabled only on an access. Each delay buffer's write port is enabled in
1.4% of line cycles and its read port in 0.9% of core cycles; the FIFO banks' write
ports in 5.7% and 4.4%. Each delay buffer draws 4.3 uW and the FIFO banks 45.8 and
34.8 uW.

The flow's estimate against sign-off
------------------------------------

``make power-estimate`` runs the workload on a stage's netlist in the simulator with
``flow/power_dump.sv`` bound beside the locked bench, dumps a VCD two levels under the
level's instance, and reports power with ``flow/power_report.tcl`` from the stage's
database, the typical corner, its parasitics (the extracted SPEF when routed, the
placement estimate before) and that dump. Runs W1 (partition) and W2 (top) apply it to
release 1.2's routed levels, once in the layout tool and once in OpenROAD on the same
DEF, SPEF and dump. Every pin was annotated. At the top the partitions are not in the
estimate (their timing views carry no power), so the top's own figure is compared with
39.454 - 4 x 4.432 = 21.727 mW.

.. list-table:: Flow estimate against sign-off, routed release 1.2 (mW)
   :header-rows: 1

   * - Class
     - Partition, layout tool (W1)
     - Partition, OpenROAD (W1)
     - Sign-off (P1)
     - Top, layout tool (W2)
     - Top, OpenROAD (W2)
     - Sign-off (P2, own)
   * - total
     - 3.430 (-22.6%)
     - 4.435 (+0.1%)
     - 4.432
     - 16.647 (-23.4%)
     - 21.700 (-0.1%)
     - 21.727
   * - clock
     - 1.958
     - 1.959
     - 1.958
     - 8.798
     - 8.802
     - 8.800
   * - sequential
     - 1.192 (-45.6%)
     - 2.193
     - 2.191
     - 6.518 (-43.8%)
     - 11.593
     - 11.604
   * - combinational
     - 0.264
     - 0.266
     - 0.266
     - 1.241
     - 1.226
     - 1.243
   * - macro
     - 0.017
     - 0.017
     - 0.017
     - 0.090
     - 0.079
     - 0.081
   * - switching
     - 1.197
     - 1.197
     - 1.197
     - 5.693
     - 5.665
     - 5.678

Only the flip-flops differ. The kit's Liberty gives the scan flop's clock pin
state-dependent internal power and one group with no condition. The layout tool applies
that group only where no condition holds; OpenROAD's timer, which sign-off uses, applies
it on every clock edge as well, so it counts about twice the clock-pin energy
(``count_settle[0]``: 2.19 uW against 4.41 uW). Compared cell by cell, nothing else
differs by more than the activity's source: the dump comes from the simulator's
four-state run, sign-off's from its own run, and the bench's load figures differ a
little between the two (11,144 against 10,995 cycles), worth 0.011 mW at the top. The
parasitics are the same file. The layout tool's estimate would halve every clock-gating
gain that sign-off will see, so the levers below are judged with OpenROAD's report
(``POWER_TOOL=openroad``) and the layout tool's figures are given beside them where they
were run.

At the clock-tree stage the estimate reads within 2.5% of the routed figure: release
1.0's clock-tree database gave 4.443 mW against 4.336 mW routed for the partition and
21.661 against 21.745 mW for the top. In the partition the clock class reads 5.8% high
(the placement estimate makes clock wires longer than routed); at the top the
combinational class reads 13% low, because the later repairs add about 1,350 buffers.
Before the clock trees are built the clock nets are ideal, so a placement-stage estimate
leaves out about 1.9 mW of clock wiring in each partition; only its other classes are
comparable.

The levers
----------

Each lever was laid by ``make power-cts`` or ``make power-final`` in a folder of its own
under ``build/power/``: the grade's stage rules at 9.71 ns on release 1.2's floorplans
(``tools/power.mk``), so that no released layout is touched. T0 is that flow with no
lever, which is the base for every comparison. Estimates are OpenROAD's at the clock-tree
stage; routed figures are sign-off's ``--only power`` on the routed trial.

.. list-table:: Levers at the clock-tree stage and routed (mW)
   :header-rows: 1

   * - Trial
     - Lever
     - Level
     - Estimate, clock trees
     - Routed, sign-off
     - Change
     - Kept
   * - T0
     - none (the grade's flow at 9.71 ns)
     - partition
     - 4.452
     - 4.352
     - base
     - 
   * - T0
     - none
     - top, own cells
     - 20.581
     - 20.558
     - base
     - 
   * - T1
     - clock gates inferred by synthesis (162 gates, 1,212 bits)
     - partition
     - 4.545
     - 4.437
     - +0.085 routed
     - no
   * - T2
     - clock-tree buffers of at most 4x drive
     - partition
     - 4.137
     - 4.037
     - -0.315 routed
     - no, see T3
   * - T3
     - T2's partitions under the grade's top
     - top, own cells
     - 21.639
     - not routed
     - +1.058
     - no
   * - T4
     - no capture-offset buffers
     - partition
     - 4.420
     - 4.316 (S_t7_au4)
     - -0.036 routed
     - no
   * - T5
     - power recovery on spare slack after the clock trees
     - partition
     - 4.449
     - 
     - -0.003
     - no
   * - T5
     - power recovery on spare slack after the clock trees
     - top, own cells
     - 20.572
     - 
     - -0.009
     - no
   * - T7
     - the trial's RTL clock gates (``lp/rtl.patch``)
     - top, own cells
     - 10.708
     - see the routed trial
     - -9.873
     - yes

Synthesis infers gates only where a register's clear comes from a reset input, so at
the top, whose registers are cleared through the reset synchronizers' scan bypass cell,
it inferred none (``SEQ-011``: 0 clock gates for 0 bits, with and without the reset
exceptions in its constraints). In the partition it put 162 gates on 1,212 bits, most of
them behind the RTL's own gates, where they save little and cost a gate each: +0.085 mW
routed. Dropped.

Clock-tree buffers of at most 4x drive (the 8x and 16x cells barred) cut the partition's
clock class from 1.911 to 1.596 mW routed, but move its registers' mean clock arrival
from 1.22 to 1.96 ns at the slow corner. At the top the same bar failed the clock
allocation (the ``clk_core`` domain spread to 0.752 ns on the estimates against 0.7 ns,
with registers reaching 5.2 ns of insertion), and under the grade's top the later
partitions made the top's own tree wait for them: +1.058 mW at the top against 4 x
0.315 mW saved, and a global route that overflowed two gcell edges. Dropped.

Without the grade's capture-offset buffers (three ``sg13g2_buf_2`` in front of each
``B_CLK``) a partition saves 0.036 mW routed, but the offset of 0.44 ns widens each partition's
window, and the top's allocation read 0.676 ns in one placement and 0.771 ns in the next
against the 0.7 ns skew limit. Dropped: the saving is small against the skew target.

Power recovery (``repair_timing -recover_power 100`` with a 0.3 ns setup margin, then
hold repair; ``flow/power_recover.tcl``) resized 534 cells in the partition and gave up
0.32 ns of setup, for 0.003 mW. The combinational class is only 0.27 and 1.24 mW at the
two levels. Dropped.

Operand isolation was not tried. The logic outside flip-flops and clock trees of the
payload and FCS check (with the CRC), the packer, the descrambler, the crossbar and
return queue, the reinterleaver and the member counters draws 0.053, 0.011, 0.014,
0.121, 0.199 and 0.006 mW in P1 and P2, 0.40 mW in all, which bounds what holding their
inputs still could save.

The trial's RTL clock gates (``lp/rtl.patch``, applied after ECO 2's on a copy made by
``make lp-src``) put 81 ``vcat_clock_gate`` cells, each with its test input on
``scan_mode`` as every existing gate has, on 1,907 of the top's every-cycle flip-flops.
The flip-flops on the ungated ``clk_core`` tree fall from 2,412 to 505. Each enable is
the register's own write condition, or, where the RTL copied a value every cycle, a
compare of the new value with the held one. The synchronizers and the line domain are
left as they are, as are the registers on the read decision's own path
(``select_next``, ``issue_addr``), whose enables would lengthen the read loop's edge 0
and the top's tightest path. At the clock-tree stage the top's own estimate falls from
20.581 to 10.708 mW: sequential 11.545 to 4.063 mW and clock 7.922 to 5.573 mW. The
layout tool's estimate shows 15.435 to 9.032 mW, the smaller gain that its flip-flop
convention predicts.

The trial's RTL keeps behaviour:

* The locked bench passes all twelve runs on it with release 1.2's FIGURE lines
  (10,995 cycles for 2,001 words; 398 for 398).
* Coverage is 99.248% of lines and 95.978% of branches at the top (release 1.2:
  99.222% and 95.776%); the partition's figures are unchanged (100% and 93.448%).
* The top's mutants are 26 of 30 and 19 of 20, one below release 1.2's 27 of 30. This is
  a miss. The draw moved with the patch, and the new survivor is ``vcat_member_table``
  line 212, entry 8's ``selected_lost`` stuck at 0, a line that the patch does not
  touch; the same mutation on release 1.2's RTL also passes all twelve runs, so it shows a
  gap of the locked bench, not a change of behaviour. The one mutant drawn in new code
  was caught. The partition's mutants are unchanged (29 of 30, 19 of 20).
* The equivalence checker proved the trial's synthesized top equal to ECO 2's RTL with
  both clocks, ``scan_mode`` and ``scan_en`` at 0 and the partitions as boxes (3 min 59 s),
  and found the difference when one gate's enable lost a term. Glitches on the gated
  clocks are not checked (the control rule is off with two clocks), nor is scan, nor any
  netlist after synthesis. One gate (``end_length``, ``end_words``) opens on a register
  relation that holds from reset but not after a scan load.

Synthesis of the trial's top has 33,987 cells against 34,985 (the hold multiplexers go,
the compares come) and 366 clock gates against 285; its area is 0.29% smaller.

The routed trial
----------------

The routed trial carries the one lever that pays, the trial's RTL clock gates at the top,
onto release 1.2's floorplans at 9.71 ns. Its partition is the grade's flow at 9.71 ns
with no lever, byte for byte T0's (no partition lever was kept). ``make power-trial``
builds both levels into ``build/power/trial`` from the committed files; run T14 is that
build, made before its settings were committed, and the rebuild (TRIAL) gave the same
routed DEFs byte for byte. ``make power-trial-signoff`` then runs sign-off's timing,
power and IR checks on it (runs S_t8_au4 for the partition and S_t14_rx for the top, each
``--only timing,power,ir`` with its own ``--out``). Every check of the three groups
passed at both levels::

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      12 of 12 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=28.444 period_ns=9.71 setup_slack_ns=1.221 hold_slack_ns=0.067296

.. list-table:: Release 1.2 and the routed trial (sign-off, typical corner, workload)
   :header-rows: 1

   * - Figure
     - Partition, release 1.2 (P1)
     - Partition, trial (S_t8_au4)
     - Top, release 1.2 (P2)
     - Top, trial (S_t14_rx)
   * - ``power_mw``
     - 4.432
     - 4.352
     - 39.454
     - 28.444
   * - the top's own cells
     - 
     - 
     - 21.727
     - 11.036
   * - clock
     - 1.958
     - 1.911
     - 8.800
     - 5.762
   * - sequential
     - 2.191
     - 2.200
     - 11.604
     - 4.068
   * - combinational
     - 0.266
     - 0.224
     - 1.243
     - 1.125
   * - macro (the top: partitions and FIFO)
     - 0.017
     - 0.017
     - 17.808
     - 17.489
   * - leakage
     - 0.007
     - 0.007
     - 0.014
     - 0.014
   * - energy of the run (nJ)
     - 998
     - 980
     - 8,885
     - 6,405
   * - IR drop, worst rail
     - 0.045%
     - 0.033%
     - 0.051%
     - 0.064%
   * - setup, slow (ns)
     - +0.916
     - +1.156
     - +0.387
     - +1.221
   * - hold, fast (ns)
     - +0.088
     - +0.088
     - +0.088
     - +0.067
   * - clock skew (ns)
     - 0.148
     - 0.314
     - 0.319
     - 0.489
   * - clock latency (ns)
     - 1.42
     - 1.26
     - 3.20
     - 3.05

At the top each partition counts with the trial partition's own 4.352 mW through
``[power] macro_mw`` in the trial's configuration, since sign-off did not find that run
by itself. The estimate held on the routes: the top's own cells read 10.950 mW at the
clock-tree stage and 11.006 mW on the routed database in OpenROAD's report, against
sign-off's 11.036 mW (0.8% above the clock-tree estimate). Against T0, the same flow
without the gates, the top's own cells fall from 20.558 to 11.036 mW (-9.52 mW, -46%),
and the top with its partitions from 37.966 to 28.444 mW. Against release 1.2 the top
falls by 11.01 mW (-27.9%), of which 0.32 mW is the four new partitions, 1.17 mW the new
implementation of the top without gates (its clock class 8.80 against 7.75 mW) and
9.52 mW the gates.

The gates cost 81 gate cells (366 against 285), 26,200 um2 more cell area at the top
than T0 (8,058,515 against 8,032,346 um2 of design area after repair, about 2.6% of the
standard cells, and 0.36% more than release 1.2's top), and 0.17 ns more clock skew at
the top (0.489 ns, within 0.7 ns). Setup and hold kept their margins (+1.221 and +0.067
ns). The flow's own reports at the slow corner put the top's registers at 2.86 to 3.36
ns against T0's 2.77 to 3.17 ns.

The project's own checks ran on the rebuilt trial (``make power-trial-checks``, run TC,
commit ``a5edd92``): the scan shift passes through all 4 chains of the partition and all
20 of the top (22,222 flip-flops), every control output is known after reset in the
four-state run, and flat timing passes at three corners in both modes. At the slow
corner the flat ``clk_core`` insertion delay is 3.360 ns and its skew 0.570 ns (release
1.2: 3.495 and 0.535 ns), and ``clk_line`` 3.380 and 0.465 ns. Sign-off's logic checks
on the trial's netlists (runs L_trial_rx and L_trial_au4, ``--only
gatesim,equiv,rtl,structure,crossings``) passed all five checks at both levels: the
bench's twelve runs pass on the synthesized and the routed netlists from three random
starts and from all ones, the routed netlist is proved equal to the synthesized one and
matches the trial's RTL (with ``scan_en`` and ``scan_mode`` at 0), and the crossings
keep their schemes.

Sign-off's layout and deck checks on the trial's top (run D_trial_rx, ``--only
placement,macros,grid,routing,antenna,drc,lvs``, 48 minutes) passed placement, macros,
grid, routing (0 router violations), antenna and DRC (0 violations, the kit's extra
rules off as for the released top). LVS passed 11 of its 12 items and failed the
twelfth: sign-off found nothing that shows the trial partition inside the top to be
clean, because the trial partition has no whole sign-off run of its own. The top's cell
area is 1,030,314 um2 against release 1.2's 1,026,622 um2 (+0.36%).

The trial did not route at the first placement. The new enables put about 120 more
cells into the scheduler and member table's region, and the global route overflowed by
two or three gcell edges in one column, at x = 1,750 to 1,757 um and y = 144 to 367 um,
which holds the VSS strap at x = 1,753 um and its via stack. The placement and route
attempts, each on the same trial netlist:

.. list-table:: Attempts at the trial's top
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - T7
     - the grade's top settings (partition without offset buffers)
     - 3 gcell edges over, setup -0.124 ns on the global routes
   * - T7b
     - with the routability passes
     - clock allocation failed, ``clk_core`` domain 0.771 ns
   * - T8
     - the routability passes, the grade's partition
     - 143 gcell edges over
   * - T9
     - unit regions sized at 0.65 instead of 0.7
     - 2 gcell edges over, in the same column
   * - T10
     - placement density 0.55 instead of 0.60
     - 52 gcell edges over
   * - T11
     - unit regions sized at 0.60
     - placement failed, the reinterleaver's region filled to 119%
   * - T12
     - regions at 0.65, the placer's own draw instead of seed 2
     - 16 gcell edges over
   * - T14
     - regions at 0.65 and Metal4's 10% reserve freed
     - no overflow, setup +0.923 ns on the global routes, detailed route clean

The routability passes spread the top as they did for the grade (R21). The reserve
that the release holds back on Metal4 for the detailed router was not needed there:
the route closed with no violation. A run T13 (Metal4 alone) did not start, because
it and T14 were started together and both rewrote ECO 2's source digest; make calls
that reach ``eco2-src`` must run one at a time, and ECO 2's sources were rebuilt alone
afterwards and are unchanged.

The proposal
------------

.. list-table:: Proposed goals for the low-power implementation
   :header-rows: 1

   * - Level
     - Release 1.2
     - Routed trial
     - Proposed ``power_mw`` at most
     - Margin over the trial
   * - ``vcat_au4_lp``
     - 4.432 mW (P1)
     - 4.352 mW (S_t8_au4)
     - 4.40 mW
     - 1.1%
   * - ``vcat_rx_lp``, partitions included
     - 39.454 mW (P2)
     - 28.444 mW (S_t14_rx)
     - 30.0 mW
     - 5.5%

The margins cover a new placement draw and the partition's own figure, which the top
carries four times. The trial's estimates at the clock-tree stage came within 1% of
sign-off, and the partition's lever trials spread from 4.316 to 4.437 mW.

The partition is bound by what must be clocked every cycle: its 276 synchronizer
flip-flops (1.05 mW), the ungated clock trees to its 71 gates and 541 every-cycle
flip-flops (1.82 mW), the Gray-count copies of the count crossings (0.30 mW) and the
line input (0.24 mW). Its remaining candidates sit beside clock crossings and reset
status and would save about 0.12 mW by the estimate; they were not tried. The top is
bound by its four partitions (17.41 mW, 61% of the trial), its clock class (5.76 mW: the
trunk from the southwest corner to the partitions' pins and the clusters, the clock pins
of 366 gates and the tree to 505 every-cycle flip-flops), and those 505 flip-flops: the
synchronizers, the line registers, the read decision's registers on the read loop and
the FIFO credit's arithmetic. Out of reach of any of these levers are the clock trunk
and every gate's own clock pin, the synchronizers, the line input that moves every line
cycle, the macros' access energy (0.15 mW in all) and leakage (0.04 mW).

.. list-table:: Levers
   :header-rows: 1

   * - Lever
     - Gain (sign-off, routed)
     - Cost
     - RTL
     - Risk
   * - RTL clock gates on the top's every-cycle registers (kept)
     - -9.52 mW at the top
     - 81 gates, 2.6% more cell area, 0.17 ns more skew at the top, the top's unit regions
       at 0.65 and Metal4's reserve freed to route
     - yes, ``lp/rtl.patch``
     - enables on the scheduler's start paths; mutants one below release 1.2; scan shift,
       four-state and gate-level runs not yet made
   * - gates inferred by synthesis
     - +0.085 mW a partition, none at the top
     - 162 gates a partition
     - no
     - 
   * - clock-tree buffers of at most 4x
     - -0.315 mW a partition, +1.058 mW at the top (estimate)
     - 0.74 ns more insertion in each partition; the top's allocation failed
     - no
     - the skew and insertion limits
   * - no capture-offset buffers
     - -0.036 mW a partition
     - 0.68 to 0.77 ns of ``clk_core`` skew at the top
     - no
     - the skew limit
   * - power recovery on spare slack
     - -0.003 and -0.009 mW (estimate)
     - 0.3 ns of setup
     - no
     - 
   * - operand isolation
     - at most 0.40 mW
     - not tried
     - yes
     - 

Release 1.2 at the typical corner on the workload draws 39.454 mW. No other activity was
measured: every one of the bench's twelve runs configures a group, and the testbench is
locked. From P1 and P2 an idle block with every gate closed and its data still would draw
about 35.7 mW, the ungated clock trees, the every-cycle flip-flops' clock pins and the
gates themselves (19.5 mW of the top's own cells and 4.05 mW a partition). This is an
estimate, not a measured figure; it shows that release 1.2's power is nearly all clock,
which is what the gates remove.

What was not run
----------------

* On the trial: the netlist match against the sky130 reference, the read-loop probe,
  the partition's DRC and LVS, and a whole sign-off run of either level. The top's LVS
  fails one item because the trial partition is not signed off on its own. The equivalence checker's proof of the RTL change
  covers the synthesized top; sign-off's ``equiv`` and ``rtl`` carry it to the routed
  netlist with the scan inputs at 0 only.
* The top's mutant score on the trial's RTL is 26 of 30 against release 1.2's 27 of 30
  (a miss; the survivor is in unchanged code and survives release 1.2's RTL as well).
* The routed trial is one placement draw (seed 2) with two settings changed for it; the
  top's routability at the strap column is marginal.
* The lever trials T2 (at the top), T3 and T5 were not routed; T3 and T5 are estimates.
* The partition's own candidates and operand isolation were not tried.
* The layout tool's power report counts a flip-flop's clock-pin energy about half as
  sign-off does, so it was used beside OpenROAD's report, not for the figures.
* Make calls that reach ``eco2-src`` race on its digest when run side by side.
* The top's trial configuration carries the trial partition's figure as a number.
* The synthesis wrapper's check that the inferred gates' test inputs were a constant 0
  was seen to fail on a netlist with one gate's test input on a logic net.

CI on commit ``677ae5f``, the first with every script of this record, passed on a clean
clone with an empty ``HOME`` in 14 minutes 49 seconds (run C14), and on ``dad0eff``, after
the last script change, in 14 minutes 4 seconds (run C15).

Appendix: every clock gate on the workload
------------------------------------------

The tables below are written by ``make power-breakdown`` from runs P1 and P2 and copied
here unchanged. "GATE high" is the share of the run in which the enable is high, "Cycles
open" the share of ``CLK`` edges that reach ``GCLK``.

Partition (P1):

.. include:: r23/gates_vcat_au4.rst

Top (P2):

.. include:: r23/gates_vcat_rx.rst
