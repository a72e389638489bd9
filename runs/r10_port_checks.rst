R10 Port checks: sky130 reference, remap record and netlist match
===================================================================

The port checks of the requirements ran on commit ``741fc98`` with the new port
make include. The IHP side is the layout that sign-off judged in S3 and S4 (commit
``a2a7e25``), whose netlists were copied into ``build/``. All runs were pinned to
two cores::

   make sky130-synth THREADS=2 RUN_PREFIX='taskset -c 13,14'     10 s
   make remap THREADS=2 RUN_PREFIX='taskset -c 13,14'             1 s
   make netlist-match THREADS=2 RUN_PREFIX='taskset -c 13,14'    13 s

The three targets passed. The times are those of a clean run in which
``netlist-match`` found both reference netlists already built. Each simulation
takes about 5 s.

Synthesis script
----------------

The synthesis script now takes the kit by a variable and reads the IHP kit when it
is unset. To show that the IHP build is unchanged, both levels were synthesized
from ``rtl/ihp.f`` with the script of commit ``741fc98`` and with the new one into
``build/ihp_check/`` (the commands stand in *Tools*, section Notes), and the
netlists were compared with ``cmp``.

.. list-table::
   :header-rows: 1

   * - Level
     - New script against old script
     - New script against the signed-off ``1_synth.v``
   * - ``vcat_au4``
     - identical
     - identical
   * - ``vcat_rx``
     - identical
     - identical

Reference synthesis
-------------------

Both levels were synthesized from ``rtl/sky130.f`` on ``sky130_fd_sc_hd`` at
``ss_100C_1v60``, with the typical view of ``sky130_sram_2kbyte_1rw1r_32x512_8``
(the only one the kit has), the same script and the same constraints as the IHP
build. The top was synthesized with the partition as a black box. The figures come
from ``checks/synth_figures.py`` on the synthesized netlists of both kits. Cells
are standard cells without macros, areas are the Liberty areas in um2, and the
slack is the synthesis estimate at the slow corner with ideal clocks, before any
repair.

Figures marked (E) are estimates. The sizing of the sky130 logic and its slack
rest on the typical-only SRAM model. The flop, clock-gate and macro counts follow
from the RTL, and the SRAM's Liberty area equals its LEF outline (683.1 x 416.54
um), so those figures are exact.

.. list-table::
   :header-rows: 1

   * - Level
     - Kit
     - Cells
     - Flops
     - Clock gates
     - Macros
     - Cell area
     - Macro area
     - Total area
     - Worst slack
   * - ``vcat_au4``
     - sky130
     - 12,115 (E)
     - 3,013
     - 71
     - 8
     - 132,887 (E)
     - 2,276,308
     - 2,409,195 (E)
     - -2.994 ns (E)
   * - ``vcat_au4``
     - IHP
     - 15,336
     - 3,009
     - 71
     - 4
     - 262,124
     - 1,056,669
     - 1,318,794
     - +0.851 ns
   * - ``vcat_rx`` own logic
     - sky130
     - 28,534 (E)
     - 9,883
     - 285
     - 2
     - 370,563 (E)
     - 569,077
     - 939,640 (E)
     - -1.751 ns (E)
   * - ``vcat_rx`` own logic
     - IHP
     - 32,139
     - 9,883
     - 285
     - 2
     - 702,851
     - 301,300
     - 1,004,151
     - -0.395 ns
   * - Chip (top and four partitions)
     - sky130
     - 76,994 (E)
     - 21,935
     - 569
     - 34
     - 902,111 (E)
     - 9,674,309
     - 10,576,420 (E)
     - 
   * - Chip (top and four partitions)
     - IHP
     - 93,483
     - 21,919
     - 569
     - 18
     - 1,751,347
     - 4,527,976
     - 6,279,323
     - 

The reference has four flops more in each partition, the register of each delay
buffer that remembers which 512-word half answers a read. Synthesis also reports
that it meets 9.71 ns on both sky130 levels after its estimated repair (0.001 ns
and 0.01 ns to spare), which is an estimate as well. The 20 worst paths of the
partition before repair all run through the carry chains of its 32-bit member
counters, the worst to ``u_member_counters.g_member[1].g_counter[1].g_used.count_q[31]``.
Those of the top run through the GFP delineator and the read scheduler. None of
the 20 worst paths of either level touches an SRAM. The paths to and from the
SRAMs rest on their typical view and were not listed.

The constraints name ``sg13g2_buf_4`` as the driver of every input, which the sky130
library does not hold. Synthesis skips that line with a warning, so the reference's
inputs were synthesized without a driving cell.

Remap record
------------

``make remap`` wrote the *Remap record* from the two sky130 netlists, the routed IHP
netlists and the wrapper sources that only one file list holds::

   remap: vcat_au4: 189 wrapper instances paired, 307 sky130 cells against 303 IHP cells
   remap: vcat_rx: 289 wrapper instances paired, 293 sky130 cells against 293 IHP cells
   remap: PASS, 478 wrapper instances paired

The partition holds 4 delay buffers (8 sky130 SRAMs against 4 IHP macros), 71
clock gates and 114 synchronizer bits. The top holds 2 FIFO banks, 285 clock gates
and 2 reset synchronizers. The routed IHP netlists hold scan flops in place of the
synchronizer flops, and the core reset synchronizer's bypass multiplexer was
resized to ``sg13g2_mux2_2``. The record names both.

Netlist match
-------------

``make netlist-match`` ran ``+test=workload +seed=1`` on the two sky130 netlists and
on the routed IHP top with four copies of the routed partition. It used the kits'
cell and memory models in the four-state simulator, with no timing and every
register starting unknown. The stream monitor ``checks/stream_dump.sv`` is bound
to ``vcat_rx``, so the testbench is unchanged. Both runs ended with BENCH PASS and
the same figures (``load_cycles`` 11144, ``load_words`` 2029, ``drain_cycles``
451, ``cycles`` 23189)::

   netlist_match: sky130: 23160 cycles, 2833 output transfers, line clock phase 11.130 ns
   netlist_match: ihp: 23160 cycles, 2833 output transfers, line clock phase 11.130 ns
   netlist_match: PASS, 23160 core cycles of out_valid, out_ready, out_data, out_be, out_sop, out_eop and host_ready alike

The same script was also run by hand, outside the make target, on every other
run of the testbench with the plusargs that sign-off uses, and on the workload at
two more seeds. Those runs include output stalls and resets in mid-traffic, and the
monitor leaves out the cycles in which the core reset is asserted. Every run passed
on both netlists, and every pair of streams matched.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Line clock phase (ns)
     - Cycles compared
     - Output transfers
   * - ``+test=workload +seed=1`` (``make netlist-match``)
     - 11.130
     - 23,160
     - 2,833
   * - ``+test=workload +seed=2``
     - 16.379
     - 23,162
     - 2,833
   * - ``+test=workload +seed=3``
     - 13.062
     - 23,160
     - 2,833
   * - ``+test=vc3 +seed=2``
     - 16.379
     - 63,120
     - 1,238
   * - ``+test=lcas +seed=3``
     - 13.062
     - 12,991
     - 1,301
   * - ``+test=gfp +seed=4``
     - 9.498
     - 25,810
     - 2,266
   * - ``+test=regs +seed=5``
     - 18.231
     - 25,710
     - 2,003
   * - ``+test=delay +seed=6``
     - 12.311
     - 30,721
     - 683
   * - ``+test=overflow +seed=7``
     - 7.970
     - 32,439
     - 2,600
   * - ``+test=linecfg +seed=8``
     - 8.072
     - 21,648
     - 1,614
   * - ``+test=reset_core +seed=9``
     - 8.423
     - 10,568
     - 1,055
   * - ``+test=reset_line +seed=10``
     - 18.319
     - 28,319
     - 833
   * - ``+test=reset_min +seed=11``
     - 7.420
     - 16,402
     - 674
   * - ``+test=jump +seed=12``
     - 15.378
     - 17,969
     - 1,102

The kit models served on both sides, so no own model stands behind a wrapper. The
sky130 SRAM model gives read data 3 ns after the falling edge of the read clock,
7.9 ns into the 9.71 ns core cycle, so the read data is valid at the next rising
edge as on IHP. The simulator did not fail, so neither Verilator nor Icarus was
needed. No sky130 wrapper showed a fault, and ``rtl/sky130/`` is unchanged.

Seen to fail
------------

Each check was run once on a bad input. The scratch wrappers stand in
``build/port/bad/``, with a copy of ``rtl/sky130.f`` that names them
(``make netlist-match SKY130=DIR SKY130_LIST=DIR/sky130.f PORT_OUT=DIR``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Result
   * - Reference partition netlist with ``u_dbuf_2.u_high`` removed
     - ``vcat_dbuf_ram u_dbuf_2 lacks its sky130 reference cell u_high``, remap FAIL
   * - Routed IHP partition netlist with ``u_record_rx.u_gate.u_cell`` removed
     - ``sky130 reference only, vcat_clock_gate u_record_rx.u_gate``, remap FAIL
   * - sky130 ``vcat_sync`` with a third stage, one cycle more in every crossing
     - the testbench passes, but 2,246 cycles differ from cycle 7,975 on (the group
       words counter reads one word lower, and frames leave at other cycles),
       netlist match FAIL
   * - sky130 ``vcat_fifo_ram`` with one register after the read data
     - ``frame 2: byte 0 is 00, expected 02`` and unknown ``out_data``, the
       testbench stops at its error limit after 16,354 cycles, 1,796 cycles differ,
       netlist match FAIL
   * - IHP dump cut after 11,999 cycles
     - ``ends early, after 11999 cycles, without its end line``, FAIL
   * - IHP dump missing
     - ``no dump``, FAIL
   * - sky130 dump with ``scan_en`` high in one cycle
     - ``scan_en or scan_mode is not 0 at cycle 99``, FAIL

What was not run
----------------

- The reference was not placed, routed or timed beyond synthesis, as the
  requirements ask. Its slack and sizes are the estimates above.
- The netlist match target runs the workload at one seed, and the other runs above
  were made by hand. All ran without timing, so they show that both netlists give
  the same stream cycle by cycle, not that either meets timing.
- The remap's notes on read timing and write edge are written in the generator
  from the kits' models. The pairing, the cells and the pin lists are read from the
  netlists and the wrappers.
