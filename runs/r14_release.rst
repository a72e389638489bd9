R14 Sign-off and release 1.0
=============================

Whole sign-off runs
-------------------

The layouts built from commit ``b75c672`` (``make final-au4 final-rx``) were signed off with the
testbench of commit ``32bd210``, the partition first, with ``--record``::

   signoff run signoff/vcat_au4.toml -j 10 --record     S5   SIGNOFF PASS vcat_au4: 29 passed
   signoff run signoff/vcat_rx.toml -j 11 --record      S6   SIGNOFF PASS vcat_rx: 30 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - S5, ``vcat_au4``
     - S6, ``vcat_rx``
   * - setup, slow, func / shift (ns)
     - +1.455 / +25.776
     - +0.393 / +25.762
   * - hold, fast, func / shift (ns)
     - +0.087 / +0.088
     - +0.089 / +0.089
   * - die area (um2), goal
     - 1,682,780, at most 1,690,000
     - 9,051,575, at most 9,080,000
   * - drain, load (cycles a word), goals
     -
     - 1.000 (398 / 398), 5.495 (10,995 / 2,001)
   * - synthesized cells
     - 15,336
     - 34,147
   * - cell area (um2)
     - 343,802
     - 1,026,183
   * - IR drop, power
     - 0.042%, 4.33 mW
     - 0.051%, 39.10 mW
   * - mutants (all, control)
     - 27 of 30, 17 of 20
     - 26 of 30, 15 of 20
   * - coverage (lines, branches)
     - 100%, 93.0%
     - 99.1%, 95.6%
   * - DRC, LVS
     - 0, clean
     - 0, clean

The top's sign-off setup slack (+0.393 ns) is within 1 ps of the flow's own routed report (+0.394
ns), since both extract the same way (R08). The record check compares later runs with the figures
that these two runs wrote to ``runs/signoff.csv``.

Strict antenna deck
-------------------

``make antenna-strict-rx`` ran the kit's antenna deck, copied outside the repository and changed so
that a diode counts only on the net that it protects, on the top's merged GDS of the same layout
(run A1, one core, 25 minutes)::

   antenna: strict deck on build/vcat_rx/6_final.gds, top cell vcat_rx
   antenna: 31 rules, 0 markers in all

The same copy gives 7 markers on a gate under a bare Metal1 plate. The partitions' edges carry a
diode at each input and beside each gate that a partition drives (R05), which the strict deck sees.

Continuous integration
----------------------

``.ci/run`` ran on a clean clone of commit ``513890f`` with an empty ``HOME``, on this machine's 15
cores (run C2)::

   real    17m59.133s
   exit 0

Its three streams ran side by side: the partition's sign-off checks of the RTL and bench (mutants
27 of 30 and 17 of 20 in 531 s), the top's (26 of 30 and 15 of 20 in 1,075 s, the longest stream),
and the layout stream, which took the partition through placement and equivalence, placed the top on
the placed partition's views, ran both early checks, the target checks and the read-loop probe in
about 4 minutes. The earlier CI (C1) ran its parts one after another on five cores in 29 minutes,
and routed the partition for the top's early check; this one routes nothing.

Release run
-----------

Release 1.0 is commit ``2608e30``. One ``make signoff`` on a clean clone of it, with an empty ``HOME``
and both sign-off runs held to the release bars, rebuilt both levels from RTL to GDS and passed every
step (run REL, twelve pinned cores)::

   env HOME=EMPTY make signoff SIGNOFF_FLAGS=--release THREADS=12 RUN_PREFIX='taskset -c 0-11'

   SIGNOFF PASS vcat_au4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vcat_rx: 31 passed; not applicable: frozen, rebuilt, faults
   scan_shift: PASS, vcat_au4: 4 chains, 3009 flops
   scan_shift: PASS, vcat_rx: 20 chains, 22186 flops
   four_state: PASS, every control output known after reset
   flat_timing: PASS, vcat_au4: 4 sessions
   flat_timing: PASS, vcat_rx: 4 sessions
   read-loop: PASS, every read returned within 7 core cycles
   check_targets: vcat_au4: 8 items, 8 passed, 0 failed, 0 known misses, 0 not checked
   check_targets: vcat_rx: 7 items, 7 passed, 0 failed, 0 known misses, 0 not checked
   remap: PASS, 478 wrapper instances paired
   netlist_match: PASS, 23160 core cycles of out_valid, out_ready, out_data, out_be, out_sop, out_eop and host_ready alike
   handoff: vcat_au4: 11 views in build/handoff/vcat_au4, commit 2608e3097fb3 (clean)
   handoff: vcat_rx: 11 views in build/handoff/vcat_rx, commit 2608e3097fb3 (clean)
   signoff: SIGNOFF PASS at both levels, and every own check passed

   real    40m22.286s
   exit 0

The record check of both runs passed, 20 of 20 figures of each level within 2% of those that S5 and
S6 wrote, and the rebuilt top's DEF is byte for byte the one that S6 signed off, so the layout flow
repeats. The remap record that the run wrote equals the committed one. A release run leaves out the
kit's extra DRC rules above 10,000 cells; S5 ran them on the same partition GDS and passed.

Not in the run: the strict antenna deck (A1 above, on the same layout), the protocol models (``make
model``, outside CI and sign-off; they passed at commit ``73a05c4``), and flat timing at the typical
corner.
