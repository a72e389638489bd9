Runs
====

Each row is a run that decided something, made from the named commit. Setup is the
worst slack at the slow corner (1.08 V, 125 C) and hold at the fast corner, both
with 5% OCV and the specification's uncertainties; the routed rows are the flow's
own reports, the sign-off rows the sign-off command's. Area is the standard-cell
area without fill. The record beside each row tells what the run decided.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - R01
     - ``afff3e4``
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 246,487 / 686,588
   * - R02
     - ``3715c4b``
     - vcat_au4
     - placed
     - +1.083
     - 0
     - 
     - 
     - 
     - 288,150
   * - R02
     - ``3715c4b``
     - vcat_rx
     - placed
     - -0.136
     - -0.253
     - 
     - 
     - 
     - 
   * - R02
     - ``0392d19``
     - vcat_au4
     - routed
     - +1.420
     - 0
     - +0.106
     - 0
     - 0 (router)
     - 
   * - R03
     - ``a5dfbe3``
     - vcat_au4
     - sign-off
     - +1.339
     - 0
     - +0.093
     - 0
     - 132 (NW.b1), then 0
     - 336,040
   * - R04
     - ``a5dfbe3``
     - vcat_rx
     - routed
     - +0.890
     - 0
     - +0.062
     - 0
     - 0 (router)
     - 
   * - R05
     - ``2686856``
     - vcat_rx
     - routed
     - +0.930
     - 0
     - +0.095
     - 2, then 0
     - 0 (router)
     - 
   * - R06 (S3)
     - ``a2a7e25`` layout, ``3da4a05`` bench
     - vcat_au4
     - sign-off, PASS
     - +1.322
     - 0
     - +0.086
     - 0
     - 0
     - 341,241
   * - R06 (S4)
     - ``a2a7e25`` layout, ``3da4a05`` bench
     - vcat_rx
     - sign-off, OPEN
     - +0.166
     - 0
     - +0.055
     - 0
     - 0
     - 956,755
   * - R07
     - ``bddbbe6``
     - vcat_au4
     - routed
     - +1.455
     - 0
     - +0.090
     - 0
     - 0 (router)
     - about 341,000
   * - R08
     - ``7e1dc75``
     - vcat_rx
     - routed, S4 layout
     - +0.164
     - 0
     - +0.055
     - 0
     - 0 (router)
     - 956,755
   * - R09
     - ``cf48711``
     - vcat_rx
     - routed, repair stage
     - +0.406
     - 0
     - +0.095
     - 0
     - 0 (router)
     - 986,914
   * - R11
     - ``73a05c4``
     - vcat_rx
     - global route
     - 
     - 
     - 
     - 156 (table apart)
     - 
     - 
   * - R11
     - ``b75c672``
     - vcat_rx
     - routed, repair stage
     - +0.394
     - 0
     - +0.089
     - 0
     - 0 (router)
     - 
   * - S5
     - ``b75c672`` layout, ``32bd210`` bench
     - vcat_au4
     - sign-off, PASS
     - +1.455
     - 0
     - +0.087
     - 0
     - 0
     - 343,802
   * - S6
     - ``b75c672`` layout, ``32bd210`` bench
     - vcat_rx
     - sign-off, PASS
     - +0.393
     - 0
     - +0.089
     - 0
     - 0
     - 1,026,183
   * - C2
     - ``513890f``
     - both
     - CI, 17 min 59 s, pass
     - 
     - 
     - 
     - 
     - 
     - 
   * - A1
     - ``b75c672``
     - vcat_rx
     - strict antenna deck, 0 markers
     - 
     - 
     - 
     - 
     - 
     - 
   * - REL
     - ``2608e30``
     - both
     - make signoff, release bars, PASS
     - +1.455 / +0.393
     - 0
     - +0.087 / +0.089
     - 0
     - 0
     - 343,802 / 1,026,183
   * - D1
     - ``bfd5968``, release 1.0 layout
     - vcat_rx
     - DRC with the kit's extra rules, 0 markers counted (R15)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - T1
     - ``26d9860``, release 1.0 layout
     - both
     - flat timing at the typical corner, pass
     - +2.185
     - 
     - +0.136
     - 
     - 
     - 
   * - X1
     - ``00dbb16``
     - vcat_au4_eco1
     - ECO 1 routed, repaired and filled
     - +1.023
     - 0
     - +0.088
     - 
     - 0
     - 
   * - S7
     - ``00dbb16``
     - vcat_au4_eco1
     - sign-off, PASS
     - +1.022
     - 0
     - +0.088
     - 0
     - 0
     -
   * - S8
     - ``00dbb16``
     - vcat_rx_eco1
     - sign-off, FAIL (frozen and three goals, tool rows)
     - +0.393
     - 0
     - +0.089
     - 0
     - 0
     - 1,026,183
   * - C3
     - ``5568b6a``
     - both
     - CI with the ECO configurations, 17 min 59 s, pass
     - 
     - 
     - 
     - 
     - 
     - 
   * - D2
     - ``00dbb16``, ECO layout with F12 alone
     - vcat_rx_eco1
     - DRC with the kit's extra rules, 0 markers counted (R15)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - X3
     - ``2fe0d09``
     - vcat_au4_eco1
     - ECO with F12 and F13, first build
     - +1.075
     - 0
     - +0.088
     - 
     - 0
     - 
   * - P1
     - ``2fe0d09``
     - vcat_au4_eco1
     - sign-off look at X3: 6 start cells moved, FAIL
     - +1.075
     - 0
     - +0.088
     - 
     - 
     - 
   * - X4
     - ``38e54f8`` less the aim
     - vcat_au4_eco1
     - start cells held in repair: 325 cells added
     - +1.454
     - 0
     - +0.088
     - 
     - 0
     - 
   * - X5
     - ``38e54f8``
     - vcat_au4_eco1
     - setup aim 0.9 ns: 273 added, 0 moved, 918 nets
     - +0.966
     - 0
     - +0.088
     - 
     - 0
     - 
   * - S9
     - ``a78a851``
     - vcat_au4_eco1
     - sign-off, PASS (F12 and F13)
     - +0.966
     - 0
     - +0.088
     - 0
     - 0
     - 345,228
   * - X6
     - ``a78a851``
     - both ECO levels
     - own checks on the ECO netlists, pass
     - +0.311
     - 
     - +0.223
     - 
     - 
     - 
   * - S10
     - ``a78a851``
     - vcat_rx_eco1
     - sign-off, OPEN (frozen and three goals, tool rows)
     - +0.393
     - 0
     - +0.089
     - 0
     - 0
     - 1,026,183
   * - H2
     - ``2c6831f``
     - both ECO levels
     - hand-off views of ECO 1 written beside 1.0's
     - 
     - 
     - 
     - 
     - 
     - 
   * - C4
     - ``6446bf1``
     - both
     - CI with the F13 testbench, 17 min 11 s, pass
     - 
     - 
     - 
     - 
     - 
     - 
   * - D3
     - ``a78a851``, ECO layout with F12 and F13
     - vcat_rx_eco1
     - DRC with the kit's extra rules, 0 markers counted (R15)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - S11
     - ``cb8d766``
     - vcat_au4_eco1
     - sign-off, PASS (testbench with survivor 103 tested)
     - +0.966
     - 0
     - +0.088
     - 0
     - 0
     - 345,228
   * - S12
     - ``cb8d766``
     - vcat_rx_eco1
     - sign-off, OPEN (frozen and three goals, tool rows)
     - +0.393
     - 0
     - +0.089
     - 0
     - 0
     - 1,026,183
   * - C5
     - ``528d8b6``
     - both
     - CI with the final ECO testbench, 17 min 38 s, pass
     - 
     - 
     - 
     - 
     - 
     - 
   * - S13
     - ``ef24d38``
     - vcat_rx_eco1
     - sign-off, PASS (frozen from the released netlist, testbench of ``cb8d766``)
     - +0.393
     - 0
     - +0.089
     - 0
     - 0
     - 1,026,183
   * - S14
     - ``609aee8``
     - vcat_au4_eco1
     - sign-off without record, PASS (new testbench; draw 30 of 30, 19 of 20)
     - +0.966
     - 0
     - +0.088
     - 0
     - 0
     - 345,228
   * - MD1
     - ``b77732f``
     - both
     - protocol models on the patched copy, five runs pass, seven broken rules fail
     - 
     - 
     - 
     - 
     - 
     - 
   * - X7
     - ``6123e96``
     - both
     - mutant proofs, 20 runs as expected (25 minutes on one core)
     - 
     - 
     - 
     - 
     - 
     - 
   * - REL11
     - ``88798de``
     - all four
     - release 1.1, make signoff --release on a clean clone, SIGNOFF PASS at four configurations, 91 min
     - +0.393
     - 0
     - +0.087
     - 0
     - 0
     - 
   * - C6
     - ``6c9b79a``
     - both
     - CI with the release 1.1 testbench and the mutant proofs but their three longest runs, 16 min 17 s, pass
     - 
     - 
     - 
     - 
     - 
     - 
   * - S15
     - ``e8cf7d3``
     - vcat_au4_eco2
     - whole sign-off run of ECO 2's partition with ``--record``, SIGNOFF PASS, 30 checks (R17)
     - +0.916
     - 0
     - +0.088
     - 0
     - 0
     - 345,808
   * - S16
     - ``e8cf7d3``
     - vcat_rx_eco2
     - whole sign-off run of ECO 2's top with ``--record``, SIGNOFF PASS, 31 checks (R17)
     - +0.387
     - 0
     - +0.088
     - 0
     - 0
     - 
   * - X8
     - ``e8cf7d3``
     - both
     - protocol models on ECO 2's copy (``make eco2-model``), 7 runs pass (R17)
     - 
     - 
     - 
     - 
     - 
     - 
   * - X10
     - ``60571c4``
     - both
     - mutant proofs of ECO 2's survivors on ECO 2's RTL (``make mutant-proofs-eco2``), 24 runs as expected, 30 minutes on two cores (R17)
     - 
     - 
     - 
     - 
     - 
     - 
   * - REL12
     - ``29d9f5c``
     - all six
     - release 1.2, make signoff --release on a clean clone, SIGNOFF PASS at six configurations, 134 min (R17)
     - +0.387
     - 0
     - +0.088
     - 0
     - 0
     - 
   * - C7
     - ``b6e0bc1``
     - both
     - CI on a clean clone with an empty HOME, with ECO 2's lock, design and bench, 13 min 35 s, pass (R17)
     - 
     - 
     - 
     - 
     - 
     - 
   * - F3
     - ``a1314ca`` script, release 1.0 layouts
     - vcat_rx
     - flat report by path group and own flat check, three corners, both modes, pass; register to register +0.601 ns (core, slow), printed before as the recovery figure +1.004 (R20)
     - +0.313
     - 
     - +0.087
     - 
     - 
     - 
   * - F4
     - ``a1314ca`` script, release 1.1 layouts
     - vcat_rx_eco1
     - flat report by path group and own flat check, three corners, both modes, pass; register to register +0.601 ns (core), +0.964 ns (line, slow) (R20)
     - +0.311
     - 
     - +0.079
     - 
     - 
     - 
   * - F5
     - ``a1314ca`` script, release 1.2 layouts
     - vcat_rx_eco2
     - flat report by path group and own flat check, three corners, both modes, pass; register to register +0.453 ns (core), +0.914 ns (line, slow) (R20)
     - +0.304
     - 
     - +0.078
     - 
     - 
     - 
   * - F6
     - ``9469fd0`` check, release 1.0 layouts
     - vcat_rx
     - own flat check with the clock gates' enables counted and each delay buffer under the clock that captures, 6 sessions, pass; partition check 6 sessions, pass (R20)
     - +0.313
     - 
     - +0.087
     - 
     - 
     - 
   * - F7
     - ``9469fd0`` check, release 1.1 layouts
     - vcat_rx_eco1
     - the same on ECO 1's top and partition, pass (R20)
     - +0.311
     - 
     - +0.079
     - 
     - 
     - 
   * - F8
     - ``9469fd0`` check, release 1.2 layouts
     - vcat_rx_eco2
     - the same on ECO 2's top and partition, pass (R20)
     - +0.304
     - 
     - +0.078
     - 
     - 
     - 
   * - B1
     - ``0dbdcf1``
     - vcat_rx_eco2
     - bench at 8.70 ns (``make bench-period PERIOD_NS=8.70``): 12 of 12 pass, load 12,271 cycles for 2,001 words (53.352 ns a word), drain 368 for 368; the old testbench failed the load (R19)
     - 
     - 
     - 
     - 
     - 
     - 
   * - B2
     - ``0dbdcf1``
     - vcat_rx_eco2
     - bench at 9.71 ns: 12 of 12 pass, logs as with the old testbench but one added line; the old read-loop probe failed ``reset_line`` (R19)
     - 
     - 
     - 
     - 
     - 
     - 
   * - B3
     - ``0dbdcf1``
     - vcat_rx_eco2
     - bench at 12.0 ns: 12 of 12 pass, load 8,896 cycles for 2,001 words (53.349 ns a word); the old testbench failed ``mode_leave``'s aim (R19)
     - 
     - 
     - 
     - 
     - 
     - 
   * - B4
     - ``0dbdcf1``
     - vcat_au4_eco2, vcat_rx_eco2
     - sign-off's lock, design and bench with the new testbench, PASS at both, every FIGURE line as before (10,995 / 2,001 load, 398 / 398 drain) (R19)
     - 
     - 
     - 
     - 
     - 
     - 
   * - V1
     - ``0dbdcf1``
     - vcat_au4
     - sign-off's lock, design, bench, coverage and mutants with the changed testbench, all pass, figures and survivors as in REL12 (R19)
     - 
     - 
     - 
     - 
     - 
     - 
   * - V2
     - ``0dbdcf1``
     - vcat_rx
     - sign-off's lock, design, bench, coverage and mutants with the changed testbench, all pass, figures and survivors as in REL12 (R19)
     - 
     - 
     - 
     - 
     - 
     - 
   * - V3
     - ``0dbdcf1``
     - vcat_au4_eco1
     - sign-off's lock, design, bench, coverage and mutants with the changed testbench, all pass, figures and survivors as in REL12 (R19)
     - 
     - 
     - 
     - 
     - 
     - 
   * - V4
     - ``0dbdcf1``
     - vcat_rx_eco1
     - sign-off's lock, design, bench, coverage and mutants with the changed testbench, all pass, figures and survivors as in REL12 (R19)
     - 
     - 
     - 
     - 
     - 
     - 
   * - V5
     - ``0dbdcf1``
     - vcat_au4_eco2
     - sign-off's lock, design, bench, coverage and mutants with the changed testbench, all pass, figures and survivors as in REL12 (R19)
     - 
     - 
     - 
     - 
     - 
     - 
   * - V6
     - ``0dbdcf1``
     - vcat_rx_eco2
     - sign-off's lock, design, bench, coverage and mutants with the changed testbench, all pass, figures and survivors as in REL12 (R19)
     - 
     - 
     - 
     - 
     - 
     - 
   * - D4
     - ``5e00071``, ECO 2 layout (release 1.2)
     - vcat_rx_eco2
     - DRC with the kit's extra rules, 0 markers counted, 6 raw M5.d markers inside the partitions, six of D1's seven (R17)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - G1
     - ``1bce801``
     - vcat_au4
     - global route, core clock at 8.70 ns (first trial of the 115 MHz grade, R18)
     - +0.420
     - 0
     - +0.101
     - 0
     - 
     - 344,669
   * - G1
     - ``1bce801``
     - vcat_rx
     - global route, core clock at 8.70 ns; the worst path is the reset bypass that no mode has (R09)
     - -1.803
     - 
     - +0.015
     - 10
     - 
     - 1,031,085
   * - G1
     - ``1bce801``
     - both
     - flat at the slow corner on global-route parasitics, 8.70 ns: one endpoint misses (``scan_out[13]`` in the functional mode), read stage +0.419, core skew 0.705 ns (R18)
     - -0.100
     - -0.100
     - +0.152 (slow)
     - 
     - 
     - 
   * - G2
     - ``1bce801``
     - both
     - the same at 8.30 ns: 9 endpoints miss, host input -0.496, deframer CRC -0.217, read stage +0.062, core skew 0.790 ns; top overflow 10 (R18)
     - -0.496
     - -1.555
     - +0.198 (slow)
     - 10
     - 
     - 346,498 / 1,041,877
   * - G3
     - ``1bce801``
     - both
     - control at 9.71 ns: synthesis equal to release 1.2's; one core endpoint misses, core skew 0.930 ns (R18)
     - -0.117
     - -0.117
     - +0.197 (slow)
     - 0
     - 
     - 342,595 / 998,936
   * - G4
     - ``1bce801``
     - vcat_rx_eco2
     - release 1.2 as routed, flat, timed at 9.71 ns (as F5) and at 8.70 ns: 113 endpoints miss at 8.70, 91 in the read scheduler (R18)
     - -0.706
     - -16.625
     - 
     - 
     - 
     - 
   * - G5
     - ``1bce801``
     - vcat_rx
     - calibration: release 1.0 flat at global route against routed, 9.71 ns: the estimates read the top's logic 0.12 to 0.36 ns worse and the skew 0.095 ns higher (R18)
     - 
     - 
     - 
     - 
     - 
     - 
   * - G6
     - ``e7f497b``
     - vcat_au4
     - global route at 8.70 ns, bank read clock nets kept from the tree builder and scan outputs budgeted at 6.0 ns; four placement draws (R18)
     - +0.524 to +0.535
     - 0
     - +0.100 to +0.103
     - 0
     - 
     - 341,953 to 343,927
   * - G6
     - ``e7f497b``
     - vcat_rx
     - global route at 8.70 ns, partition pins balanced on a global route of the trees, top tree bound at 0.15 ns; four draws (R18)
     - -1.991 to -0.533
     - 
     - -0.020 to +0.042
     - 7, 21, 10, 177
     - 
     - 1,036,093 to 1,043,186
   * - G6
     - ``e7f497b``
     - both
     - flat at 8.70 ns, four draws: read stage +0.524 to +0.535 ns in every draw, 2 to 5 endpoints miss on the top, core skew 0.560 to 0.745 ns; a placement aimed at 90% of route capacity overflowed on 52 edges and was dropped (R18)
     - -0.459 to -0.100
     - -0.498 to -0.121
     - +0.178 to +0.216 (slow)
     - 
     - 
     - 
   * - G7
     - ``e7f497b``
     - both
     - G6's flow at 9.00 ns, two draws: member table -0.198 on one, one gcell edge over on the other; core skew 0.630 and 0.670 ns (R18)
     - -0.198, +0.491
     - -0.221, 0
     - +0.158, +0.197 (slow)
     - 0, 1
     - 
     - 
   * - G8
     - ``e7f497b``
     - both
     - G6's flow at 9.30 ns: no endpoint misses on two draws, core skew 0.600 and 0.640 ns, one edge over on the second; the draw of seed 2 stopped at placement on a buffer between the reset synchronizer's stages (R18)
     - +0.346, +0.304
     - 0
     - +0.189, +0.190 (slow)
     - 0, 1
     - 
     - 
   * - G9
     - ``e7f497b``
     - both
     - G6's flow at 9.71 ns: no endpoint misses, no overflow, core skew 0.735 ns (R18)
     - +0.292
     - 0
     - +0.237 (slow)
     - 0
     - 
     - 341,430 / 1,033,228
   * - C8
     - ``8cf881f``
     - both
     - CI on a clean clone with an empty HOME and the changed testbench, pinned to eight cores, 20 min 48 s, pass (R19)
     - 
     - 
     - 
     - 
     - 
     - 
   * - C9
     - ``8be8411``
     - both
     - CI on a clean clone with an empty HOME, 17 min 0 s, pass (R19)
     - 
     - 
     - 
     - 
     - 
     - 
   * - G10
     - ``3138bba``
     - vcat_au4
     - global route at 8.70 ns, G6's partition flow with its synchronizer nets held; three draws, each as in G6 (R18)
     - +0.524, +0.535, +0.525
     - 0
     - +0.100 to +0.103
     - 0
     - 
     - 341,953, 342,185, 343,927
   * - G10
     - ``3138bba``
     - vcat_rx
     - global route at 8.70 ns, placed without the routability passes, synchronizer nets held; three draws (R18)
     - -1.425, -1.090, +0.420
     - 
     - +0.100
     - 0, 0, 0
     - 
     - 1,009,287, 1,018,606, 1,019,921
   * - G10
     - ``3138bba``
     - both
     - flat at 8.70 ns, three draws: no overflow, the host input, member table and scheduler close; the deframer CRC misses on two draws; core skew 0.590, 0.700, 0.580 ns; the third draw closes on every count (R18)
     - -0.020, -0.066, +0.525
     - -0.020, -0.116, 0
     - +0.183, +0.133, +0.216 (slow)
     - 0, 0, 0
     - 
     - 
   * - G11
     - ``3138bba``
     - both
     - G10's flow at 8.80 ns, three draws: core skew 0.760, 0.570, 0.720 ns; the CRC misses by 0.007 ns on the third; the second closes on every count (R18)
     - +0.443, +0.126, -0.007
     - 0, 0, -0.007
     - +0.197, +0.196, +0.173 (slow)
     - 0, 0, 0
     - 
     - 341,574 to 343,248 / 1,005,510 to 1,017,060
   * - G12
     - ``3138bba``
     - both
     - G10's flow at 8.90 ns, three draws: core skew 0.580, 0.745, 0.720 ns; the CRC misses by 0.094 ns on the second; the first closes on every count (R18)
     - +0.613, -0.094, +0.380
     - 0, -0.232, 0
     - +0.186, +0.200, +0.200 (slow)
     - 0, 0, 0
     - 
     - 339,833 to 344,803 / 1,005,559 to 1,039,238
   * - G13
     - ``3138bba``
     - both
     - G10's flow at 9.30 ns, three draws: the CRC misses by 0.054 ns on the first, one and two gcell edges over on the others, core skew 0.565, 0.670, 0.710 ns; none closes on every count (R18)
     - -0.054, +0.855, +0.536
     - -0.054, 0, 0
     - +0.189, +0.194, +0.190 (slow)
     - 0, 1, 2
     - 
     - 341,238 to 342,426 / 999,653 to 1,023,218
   * - C10
     - ``2dfec9b``
     - both
     - CI on a clean clone with an empty HOME, 18 min 15 s, pass (R19)
     - 
     - 
     - 
     - 
     - 
     - 
   * - G14
     - ``ae2a1f3`` flow, no seed
     - both
     - the grade built to the end on the placer's own draw: partition routed and closed; the top's global route refused on one gcell edge over its adjusted capacity at partition 0's pin row, with free tracks (R21)
     - +0.195 / +0.719 (global route)
     - 
     - +0.103 / +0.000 (global route)
     - 0 / 1
     - 0 / not routed
     - 
   * - G15
     - ``ae2a1f3``
     - both
     - the grade at 8.70 ns with seed 2, to GDS at both levels: routed and closed, capture offsets 0.15 ns, partition clock pins balanced on the extracted routes (R21)
     - +0.212 / +0.504
     - 0 / 0
     - +0.103 / +0.075
     - 0 / 0
     - 0 / 0
     - 342,710 / 1,016,100
   * - Q1
     - ``ae2a1f3``
     - both
     - sign-off's slack, electrical and clocks on G15 with a scratch copy of the design description, pass (R21)
     - +0.213 / +0.504
     - 
     - +0.102 / +0.075
     - 
     - 
     - 
   * - K1
     - ``ae2a1f3``
     - both
     - own flat checks and flat report of G15 at three corners and both modes with the core allocation, pass; flat core skew 0.425 ns, insertion 3.265 ns (R21)
     - +0.212
     - 
     - +0.208 (slow)
     - 
     - 
     - 
   * - V7
     - ``f8aa453``
     - vcat_au4_g115
     - sign-off's lock, design, bench, coverage and mutants at 8.70 ns, pass: 29 of 30, 19 of 20 (R21)
     - 
     - 
     - 
     - 
     - 
     - 
   * - V8
     - ``f8aa453``
     - vcat_rx_g115
     - the same at the top, pass: 53.357 ns a word, drain 368 for 368, 27 of 30, 19 of 20 (R21)
     - 
     - 
     - 
     - 
     - 
     - 
   * - V9
     - ``f8aa453``, scratch description
     - vcat_rx_g115
     - design, bench and goals on a 9.71 ns description: the load goal's floor fails at 47.804 ns a word (review P1, R21)
     - 
     - 
     - 
     - 
     - 
     - 
   * - V10
     - ``f8aa453``
     - vcat_rx_g115
     - the same on the grade's description: 53.357 ns a word passes (R21)
     - 
     - 
     - 
     - 
     - 
     - 
   * - X11
     - ``f8aa453``
     - both
     - ECO 2's mutant proofs on the grade's copy (``make mutant-proofs-grade``), 24 runs as expected (R21)
     - 
     - 
     - 
     - 
     - 
     - 
   * - S17
     - ``ae2a1f3``
     - vcat_au4_g115
     - whole sign-off with --record, SIGNOFF PASS, 29 checks, nothing pending (R21)
     - +0.213
     - 0
     - +0.102
     - 
     - 0
     - 342,710
   * - S18
     - ``ae2a1f3``
     - vcat_rx_g115
     - whole sign-off with --record, SIGNOFF PASS, 30 checks, nothing pending (R21)
     - +0.504
     - 0
     - +0.075
     - 
     - 0
     - 1,016,100
   * - K2
     - ``ae2a1f3``
     - both
     - the grade's other own checks (``make checks-g115-all``): scan shift, four-state, read loop at 8.70 ns, sky130 reference, netlist match, remap, hand-off views, all pass (R21)
     - 
     - 
     - 
     - 
     - 
     - 
   * - K3
     - ``eac6d4e``
     - both
     - own flat checks with the allocation of both clocks and the packer against the CRC, and the target check, pass; seen to fail with tightened limits (R21)
     - +0.212
     - 
     - +0.208 (slow)
     - 
     - 
     - 
   * - RB1
     - ``e4d0873``
     - both
     - ``make grade-final`` on a clean clone with an empty HOME and four threads: synthesis, DEFs, netlists, views and routed summaries byte for byte G15's, GDS the same but for time stamps (R21)
     - +0.212 / +0.504
     - 0 / 0
     - +0.103 / +0.075
     - 0 / 0
     - 0 / 0
     - 
   * - C11
     - ``fee35ec``
     - both
     - CI on a clean clone with an empty HOME, with the grade configurations' lock, design and bench, 18 min 39 s, pass (R21)
     - 
     - 
     - 
     - 
     - 
     - 
   * - K4
     - ``6ccbed1``
     - vcat_rx
     - the top's flat check with the read stage held to +0.10 ns, pass at every corner (+0.212 ns slow); fails at a floor of 0.5 ns (R21)
     - +0.212
     - 
     - 
     - 
     - 
     - 
   * - K5
     - ``a714474``
     - both
     - the release's own checks with the changed flat scripts: flat reports of release 1.0 rerun, scan shift, four-state and flat timing of releases 1.0, 1.1 and 1.2, read-loop probes, target checks and hand-off views, all pass (R21)
     - 
     - 
     - 
     - 
     - 
     - 
   * - S19
     - ``5aac1df``
     - vcat_au4_g115
     - whole sign-off with the release bars (--release) on G15, SIGNOFF PASS, 30 checks, the record check among them (R21)
     - +0.213
     - 0
     - +0.102
     - 
     - 0
     - 342,710
   * - S20
     - ``5aac1df``
     - vcat_rx_g115
     - whole sign-off with the release bars on G15, SIGNOFF PASS, 31 checks, the record check 22 of 22 against S18's figures (R21)
     - +0.504
     - 0
     - +0.075
     - 
     - 0
     - 1,016,100
   * - C12
     - ``0c6523f``
     - both
     - CI on a clean clone with an empty HOME, the last commit with code or configuration, 16 min 50 s, pass (R21)
     - 
     - 
     - 
     - 
     - 
     - 
   * - REL13
     - ``087e59d``
     - all eight
     - release 1.3, make signoff --release on a clean clone, SIGNOFF PASS at eight configurations, every own check passes, the six earlier layouts REL12's, 179 min (R22)
     - +0.213
     - 0
     - +0.075
     - 0
     - 0
     - 
   * - C13
     - ``480e35f``
     - both
     - CI on a clean clone with an empty HOME after release 1.3's records, 14 min 24 s, pass (R22)
     - 
     - 
     - 
     - 
     - 
     - 
   * - P1
     - ``164a7ca``
     - partition
     - sign-off --only power on release 1.2 (vcat_au4_eco2), 4.432 mW (R23)
     - 
     - 
     - 
     - 
     - 
     - 
   * - P2
     - ``164a7ca``
     - top
     - sign-off --only power on release 1.2 (vcat_rx_eco2), 39.454 mW with four partitions (R23)
     - 
     - 
     - 
     - 
     - 
     - 
   * - P3
     - ``164a7ca``
     - partition
     - sign-off --only power on the grade (vcat_au4_g115), 4.595 mW (R23)
     - 
     - 
     - 
     - 
     - 
     - 
   * - P4
     - ``164a7ca``
     - top
     - sign-off --only power on the grade (vcat_rx_g115), 41.000 mW (R23)
     - 
     - 
     - 
     - 
     - 
     - 
   * - W1
     - ``d229980``
     - partition
     - flow power estimate on release 1.2 routed: 3.430 mW in the layout tool, 4.435 mW in OpenROAD, against P1's 4.432 (R23)
     - 
     - 
     - 
     - 
     - 
     - 
   * - W2
     - ``d229980``
     - top
     - flow power estimate on release 1.2 routed, own cells: 16.647 mW in the layout tool, 21.700 mW in OpenROAD, against 21.727 (R23)
     - 
     - 
     - 
     - 
     - 
     - 
   * - T0
     - ``86a7866``
     - both
     - power trial without a lever, grade flow at 9.71 ns, routed; sign-off power 4.352 and 20.558 mW own cells (R23)
     - +1.156 / +1.097
     - 0
     - +0.088 / +0.082
     - 0
     - 0
     - 
   * - T1
     - ``86a7866``
     - partition
     - clock gates inferred by synthesis, routed: 4.437 mW, +0.085 (R23)
     - +1.486
     - 0
     - +0.101
     - 0
     - 0
     - 
   * - T2
     - ``df2f9f4``
     - partition
     - clock buffers of at most 4x, routed: 4.037 mW; at the top the clock allocation failed (R23)
     - +1.226
     - 0
     - +0.089
     - 0
     - 0
     - 
   * - T3
     - ``df2f9f4``
     - top
     - T2's partitions under the grade's top: clock-tree estimate +1.058 mW, global route 2 edges over (R23)
     - +0.857
     - 
     - -0.021
     - 2
     - 
     - 
   * - T4
     - ``df2f9f4``
     - partition
     - no capture-offset buffers, clock-tree estimate -0.032 mW (R23)
     - +1.505
     - 
     - +0.101
     - 
     - 
     - 
   * - T5
     - ``df2f9f4``
     - both
     - power recovery after the clock trees: -0.003 and -0.009 mW estimated (R23)
     - +0.830 / +0.661
     - 
     - +0.101 / +0.100
     - 
     - 
     - 
   * - T7
     - ``d229980``
     - top
     - the trial's RTL gates, clock-tree estimate 10.708 mW own cells against 20.581; global route 3 edges over (R23)
     - -0.124
     - 
     - +0.059
     - 3
     - 
     - 
   * - T9
     - ``d229980``
     - top
     - trial, unit regions at 0.65: global route 2 edges over (R23)
     - +0.612
     - 
     - -0.030
     - 2
     - 
     - 
   * - T14
     - ``d229980``
     - both
     - routed trial: regions at 0.65, Metal4 reserve freed, route clean (R23)
     - +1.221
     - 0
     - +0.067
     - 0
     - 0
     - 
   * - S_t8_au4
     - ``787131f``
     - partition
     - trial partition, sign-off --only timing,power,ir: 10 checks pass, 4.352 mW, IR 0.033% (R23)
     - +1.156
     - 0
     - +0.088
     - 
     - 
     - 
   * - S_t14_rx
     - ``787131f``
     - top
     - routed trial top, sign-off --only timing,power,ir: 10 checks pass, 28.444 mW, IR 0.064% (R23)
     - +1.221
     - 0
     - +0.067
     - 
     - 
     - 
   * - TRIAL
     - ``787131f``
     - both
     - make power-trial on the committed files: routed DEFs and netlists of both levels byte for byte T14's (R23)
     - +1.221
     - 0
     - +0.067
     - 0
     - 0
     - 
   * - TC
     - ``a5edd92``
     - both
     - make power-trial-checks on the routed trial: scan shift (4 and 20 chains), four-state, flat timing at three corners pass; flat clk_core skew 0.570 ns, insertion 3.360 ns (R23)
     - 
     - 
     - 
     - 
     - 
     - 
   * - L_trial_rx
     - ``787131f``
     - top
     - sign-off --only gatesim,equiv,rtl,structure,crossings on the routed trial: 5 checks pass (R23)
     - 
     - 
     - 
     - 
     - 
     - 
   * - L_trial_au4
     - ``787131f``
     - partition
     - the same on the trial partition: 5 checks pass (R23)
     - 
     - 
     - 
     - 
     - 
     - 
   * - C14
     - ``677ae5f``
     - both
     - CI on a clean clone with an empty HOME after the power trial's scripts and R23, 14 min 49 s, pass (R23)
     - 
     - 
     - 
     - 
     - 
     - 
   * - D_trial_rx
     - ``787131f``
     - top
     - routed trial top, sign-off --only placement,macros,grid,routing,antenna,drc,lvs: DRC 0, router 0, LVS 11 of 12 (the trial partition has no sign-off run of its own) (R23)
     - 
     - 
     - 
     - 
     - 0
     - 1,030,314
   * - C15
     - ``dad0eff``
     - both
     - CI on a clean clone with an empty HOME after the last script change of R23, 14 min 4 s, pass (R23)
     - 
     - 
     - 
     - 
     - 
     - 
   * - L1
     - ``a7c30ef``
     - both
     - ECO 3 laid into ECO 2's routed partition at 9.71 ns, ECO 2's top copied (``make eco3``): 311 cells and 6 registers added, repair from -1.806 to +0.906 ns (R24)
     - +0.906
     - 0
     - +0.088
     - 
     - 0
     - 
   * - L2
     - ``38ac607``
     - both
     - ECO 3 laid into the grade's routed partition at 8.70 ns, the grade's top copied; first form stopped at the grade's inverter leaves, then 17 pins over the fanout limit repaired (R24)
     - +0.212
     - 0
     - +0.102
     - 
     - 0
     - 
   * - S21a
     - ``a7c30ef``
     - vcat_au4_eco3
     - whole sign-off run without ``--record``: every check passed but the record, which needs a recorded row (R24)
     - +0.909
     - 0
     - +0.088
     - 0
     - 0
     - 347,640
   * - S21
     - ``6ed7b79``
     - vcat_au4_eco3
     - whole sign-off run with ``--record``, SIGNOFF PASS, 30 checks (R24)
     - +0.909
     - 0
     - +0.088
     - 0
     - 0
     - 347,640
   * - S22
     - ``85b0e9a``
     - vcat_rx_eco3
     - whole sign-off run with ``--record``, SIGNOFF PASS, 31 checks (R24)
     - +0.387
     - 0
     - +0.088
     - 0
     - 0
     - 1,026,600
   * - S23a
     - ``85b0e9a``
     - vcat_au4_g115_eco3
     - whole sign-off run with ``--record``: electrical fails, 16 pins over the fanout limit after a repair that ran no round (R24)
     - +0.213
     - 0
     - +0.102
     - 0
     - 0
     - 344,310
   * - S23
     - ``6b5da9a``
     - vcat_au4_g115_eco3
     - whole sign-off run with ``--record`` after the repair fix, SIGNOFF PASS, 30 checks (R24)
     - +0.213
     - 0
     - +0.102
     - 0
     - 0
     - 344,451
   * - S24
     - ``6b5da9a``
     - vcat_rx_g115_eco3
     - whole sign-off run with ``--record``, SIGNOFF PASS, 31 checks (R24)
     - +0.504
     - 0
     - +0.075
     - 0
     - 0
     - 1,016,089
   * - X12
     - ``6ed7b79``
     - both
     - ECO 3's own checks at 9.71 ns (``make checks-eco3``): scan shift, four-state, flat timing, all pass (R24)
     - 
     - 
     - 
     - 
     - 
     - 
   * - X13
     - ``6b5da9a``
     - both
     - ``make port-eco3``: read loop at 9.71 ns, sky130 reference, netlist match 23,160 cycles, remap, all pass (R24)
     - 
     - 
     - 
     - 
     - 
     - 
   * - X14
     - ``85b0e9a``
     - both
     - ECO 2's mutant proofs on ECO 3's RTL (``make mutant-proofs-eco3``), all six survivors as expected (R24)
     - 
     - 
     - 
     - 
     - 
     - 
   * - X15
     - ``6b5da9a``
     - both
     - the grade's own checks on its ECO 3 levels (``make checks-eco3-g115``), all pass, with hand-off views (R24)
     - 
     - 
     - 
     - 
     - 
     - 
   * - X16
     - ``6ed7b79``
     - top
     - ``make known-misses KNOWN_MISS_ECO=3``: four cases pass, and fail as listed without the RTL patch (R24)
     - 
     - 
     - 
     - 
     - 
     - 
   * - H3
     - ``6ed7b79``
     - both
     - hand-off views of release 1.2's ECO 3 levels (``make handoff-eco3``) (R24)
     - 
     - 
     - 
     - 
     - 
     - 
   * - C16
     - ``eab5533``
     - both
     - CI on a clean clone with an empty HOME with ECO 3's four configurations in it, 14 min 6 s, pass, while run D5 took four cores (R24)
     - 
     - 
     - 
     - 
     - 
     - 
   * - D5
     - ``6b5da9a``
     - top
     - the grade's top with ECO 3's partition, sign-off --only drc with the kit's extra rules (-j 4), 7,306 s, before the partition had a passing run: partitions checked flat, three parts ended by the out-of-memory killer, no verdict (R25)
     - 
     - 
     - 
     - 
     - 0 in the parts run
     - 
   * - D6
     - ``2316666``
     - top
     - the grade's top with ECO 3's partition, sign-off --only drc with the kit's extra rules (-j 4, alone, partitions as black boxes after S23), 862 rules, 2,882 s, PASS, 0 markers counted (R25)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - L3
     - ``b9047af``
     - both
     - ECO 4 laid into ECO 3's routed partition at 9.71 ns, ECO 2's top copied (``make eco4``): 20 cells added, 11 swept, 2 fanout violations buffered in one round of repair (R26)
     - +0.906
     - 0
     - +0.088
     - 
     - 0
     - 
   * - L4
     - ``b9047af``
     - both
     - ECO 4 laid into the grade's ECO 3 partition at 8.70 ns, the grade's top copied: 15 cells added, 14 swept, no round of repair (R26)
     - +0.212
     - 0
     - +0.102
     - 
     - 0
     - 
   * - S25
     - ``ca59657``
     - vcat_au4_eco4
     - whole sign-off run with ``--record``, SIGNOFF PASS, 30 checks; 22 / 11 / 0 cells added, removed, moved, 114 nets routed again, on ECO 4's first testbench (R26)
     - +0.908
     - 0
     - +0.088
     - 0
     - 0
     - 347,730
   * - S26
     - ``e831df7``
     - vcat_rx_eco4
     - whole sign-off run with ``--record``, SIGNOFF PASS, 31 checks, on ECO 4's first testbench (R26)
     - +0.387
     - 0
     - +0.088
     - 0
     - 0
     - 1,026,622
   * - S27
     - ``e831df7``
     - vcat_au4_g115_eco4
     - whole sign-off run with ``--record``, SIGNOFF PASS, 30 checks; 15 / 14 / 0 cells added, removed, moved, 96 nets routed again, on ECO 4's first testbench (R26)
     - +0.213
     - 0
     - +0.102
     - 0
     - 0
     - 344,469
   * - S28
     - ``8f951e0``
     - vcat_rx_g115_eco4
     - whole sign-off run with ``--record``, SIGNOFF PASS, 31 checks, but the control mutant 92 (a word written in the cycle of a restart) survived, which ``mode_restart`` caught at 9.71 ns and with ECO 3's cases; its tries then covered under half the core period at 8.70 ns (R26)
     - +0.504
     - 0
     - +0.075
     - 0
     - 0
     - 1,016,089
   * - X17
     - ``ca59657``
     - top
     - ``make known-misses KNOWN_MISS_ECO=4``: ``mfi_packet`` passes; X17b, the same without ``eco/eco4/rtl.patch``, fails as listed with 3 errors (R26)
     - 
     - 
     - 
     - 
     - 
     - 
   * - X18
     - ``8f951e0``
     - both
     - ECO 2's mutant proofs on ECO 4's RTL (``make mutant-proofs-eco4``), all six survivors as expected (R26)
     - 
     - 
     - 
     - 
     - 
     - 
   * - X19
     - ``ca59657``
     - both
     - ECO 4's own checks at 9.71 ns (``make checks-eco4 port-eco4``): scan shift, four-state, flat timing, read loop, sky130 reference, netlist match 23,223 cycles, remap, all pass (R26)
     - 
     - 
     - 
     - 
     - 
     - 
   * - X20
     - ``ca59657``
     - both
     - the grade's own checks on its ECO 4 levels (``make checks-eco4-g115``), all pass, with hand-off views (R26)
     - 
     - 
     - 
     - 
     - 
     - 
   * - H4
     - ``e831df7``
     - both
     - hand-off views of release 1.2's ECO 4 levels (``make handoff-eco4``), from a checkout with uncommitted records (R26)
     - 
     - 
     - 
     - 
     - 
     - 
   * - S29
     - ``994ce43``
     - vcat_au4_eco4
     - whole sign-off run with ``--record`` on the final testbench, SIGNOFF PASS, 30 checks (R26)
     - +0.908
     - 0
     - +0.088
     - 0
     - 0
     - 347,730
   * - S30
     - ``994ce43``
     - vcat_rx_eco4
     - whole sign-off run with ``--record`` on the final testbench, SIGNOFF PASS, 31 checks (R26)
     - +0.387
     - 0
     - +0.088
     - 0
     - 0
     - 1,026,622
   * - S31
     - ``994ce43``
     - vcat_au4_g115_eco4
     - whole sign-off run with ``--record`` on the final testbench, SIGNOFF PASS, 30 checks (R26)
     - +0.213
     - 0
     - +0.102
     - 0
     - 0
     - 344,469
   * - S32
     - ``994ce43``
     - vcat_rx_g115_eco4
     - whole sign-off run with ``--record`` on the final testbench, SIGNOFF PASS, 31 checks, mutant 92 caught by ``linecfg`` (R26)
     - +0.504
     - 0
     - +0.075
     - 0
     - 0
     - 1,016,089
   * - C17
     - ``e2af0ec``
     - both
     - CI on a clean clone with an empty HOME, stopped after about six minutes because the testbench was to change (R26)
     - 
     - 
     - 
     - 
     - 
     - 
   * - C18
     - ``994ce43``
     - both
     - CI on a clean clone with an empty HOME with ECO 4's four configurations added, pass, 23 min 1 s (R26)
     - 
     - 
     - 
     - 
     - 
     - 
   * - C19
     - ``06e07b4``
     - both
     - CI with ECO 3's configurations left to make signoff, pass, 22 min 34 s: the partition's stream and the top's mutants (1,121 s) set the time (R26)
     - 
     - 
     - 
     - 
     - 
     - 
   * - C20
     - ``2b25b3e``
     - both
     - CI in four streams, ECO 4's configurations in one of their own and the top's mutants on seven threads, pass, 16 min 43 s (R26)
     - 
     - 
     - 
     - 
     - 
     - 
   * - Y1
     - ``20307b4``
     - top
     - sign-off's design and bench checks of ``vcat_rx_eco4`` on a scratch copy with the read scheduler's ``last_index`` fault: the ``gfp`` run fails (``drain_pair``: 136 cycles for 132 group words), the other eleven pass (R27)
     - 
     - 
     - 
     - 
     - 
     - 
   * - Y2
     - ``97540c6``
     - top
     - ``make drain-pair-fault``: ``drain_pair`` passes on ECO 3's and ECO 4's copies and fails on each with the fault, the drain's error line alone (R27)
     - 
     - 
     - 
     - 
     - 
     - 
   * - Y3
     - ``97540c6``
     - top
     - ``make drain-pair-fault-4`` on two bad inputs, an operand swap for the fault and an expected line not printed: the target fails on each (R27)
     - 
     - 
     - 
     - 
     - 
     - 
   * - Y4
     - ``20307b4``
     - vcat_rx_eco4
     - sign-off's lock, design and bench checks with case ``drain_pair``, 16 of 16 items pass (R27)
     - 
     - 
     - 
     - 
     - 
     - 
   * - Y5
     - ``20307b4``
     - vcat_rx_g115_eco4
     - sign-off's lock, design and bench checks with case ``drain_pair``, 16 of 16 items pass (R27)
     - 
     - 
     - 
     - 
     - 
     - 
   * - Y6
     - ``20307b4``
     - vcat_rx_eco3
     - sign-off's lock, design and bench checks with case ``drain_pair``, 16 of 16 items pass (R27)
     - 
     - 
     - 
     - 
     - 
     - 
   * - Y7
     - ``20307b4``
     - vcat_rx_g115_eco3
     - sign-off's lock, design and bench checks with case ``drain_pair``, 16 of 16 items pass (R27)
     - 
     - 
     - 
     - 
     - 
     - 
   * - Y8
     - ``20307b4``
     - vcat_au4_eco4
     - sign-off's lock, design and bench checks with case ``drain_pair``, 16 of 16 items pass (R27)
     - 
     - 
     - 
     - 
     - 
     - 
   * - Y9
     - ``20307b4``
     - vcat_au4_g115_eco4
     - sign-off's lock, design and bench checks with case ``drain_pair``, 16 of 16 items pass (R27)
     - 
     - 
     - 
     - 
     - 
     - 
   * - Y10
     - ``20307b4``
     - vcat_au4_eco3
     - sign-off's lock, design and bench checks with case ``drain_pair``, 16 of 16 items pass (R27)
     - 
     - 
     - 
     - 
     - 
     - 
   * - Y11
     - ``20307b4``
     - vcat_au4_g115_eco3
     - sign-off's lock, design and bench checks with case ``drain_pair``, 16 of 16 items pass (R27)
     - 
     - 
     - 
     - 
     - 
     - 
   * - RB2
     - ``249c6db``
     - both
     - layouts of ECO 2, the 115 MHz grade, ECO 3 and ECO 4 built again on a replaced machine (``make eco2-au4 eco2-rx grade-final-au4 grade-final-rx``, ``make eco3``, ``make eco4``), 38 min; the ECO edits laid the cells of L1 to L4 (R27)
     - 
     - 
     - 
     - 
     - 
     - 
   * - S33
     - ``249c6db``
     - vcat_au4_eco4
     - whole sign-off run with ``--record`` and case ``drain_pair``, SIGNOFF PASS, 30 checks, figures of S29 (R27)
     - +0.908
     - 0
     - +0.088
     - 0
     - 0
     - 347,730
   * - S34
     - ``249c6db``
     - vcat_rx_eco4
     - whole sign-off run with ``--record`` and case ``drain_pair``, SIGNOFF PASS, 31 checks, figures of S30 (R27)
     - +0.387
     - 0
     - +0.088
     - 0
     - 0
     - 1,026,622
   * - S35
     - ``249c6db``
     - vcat_au4_g115_eco4
     - whole sign-off run with ``--record`` and case ``drain_pair``, SIGNOFF PASS, 30 checks, figures of S31 (R27)
     - +0.213
     - 0
     - +0.102
     - 0
     - 0
     - 344,469
   * - S36
     - ``249c6db``
     - vcat_rx_g115_eco4
     - whole sign-off run with ``--record`` and case ``drain_pair``, SIGNOFF PASS, 31 checks, figures of S32 (R27)
     - +0.504
     - 0
     - +0.075
     - 0
     - 0
     - 1,016,089
   * - S37
     - ``249c6db``
     - vcat_au4_eco3
     - whole sign-off run with ``--record`` and case ``drain_pair``, SIGNOFF PASS, 30 checks, figures of S21 (R27)
     - +0.909
     - 0
     - +0.088
     - 0
     - 0
     - 347,643
   * - S38
     - ``249c6db``
     - vcat_rx_eco3
     - whole sign-off run with ``--record`` and case ``drain_pair``, SIGNOFF PASS, 31 checks, figures of S22 (R27)
     - +0.387
     - 0
     - +0.088
     - 0
     - 0
     - 1,026,622
   * - C21
     - ``e5a0ff9``
     - both
     - CI on a clean clone with an empty HOME with ``make drain-pair-fault`` in the fourth stream, pass, 22 min 42 s; the partition's stream set the time (R27)
     - 
     - 
     - 
     - 
     - 
     - 
   * - S39
     - ``249c6db``
     - vcat_au4_g115_eco3
     - whole sign-off run with ``--record`` and case ``drain_pair``, SIGNOFF PASS, 30 checks, figures of S23 (R27)
     - +0.213
     - 0
     - +0.102
     - 0
     - 0
     - 344,451
   * - S40
     - ``249c6db``
     - vcat_rx_g115_eco3
     - whole sign-off run with ``--record`` and case ``drain_pair``, SIGNOFF PASS, 31 checks, figures of S24 (R27)
     - +0.504
     - 0
     - +0.075
     - 0
     - 0
     - 1,016,089
