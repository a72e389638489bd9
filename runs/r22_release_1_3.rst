=========================================
R22: release 1.3 with the 115 MHz grade
=========================================

Release 1.3 is commit ``087e59d``. It holds the six configurations of release 1.2
unchanged and adds the two levels of the 115 MHz grade (R21). One ``make signoff`` on a
clean clone of it, with an empty ``HOME`` and all eight sign-off runs held to the release
bars, rebuilt release 1.0's levels from RTL to GDS, laid ECO 1 and ECO 2 into them, built
the grade at both levels, and passed every step in 2 hours 59 minutes on twelve pinned
cores (run REL13)::

   env HOME=EMPTY make signoff SIGNOFF_FLAGS=--release THREADS=12 RUN_PREFIX='taskset -c 0-11'

   SIGNOFF PASS vcat_au4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vcat_rx: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS vcat_au4_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS vcat_rx_eco1: 32 passed; not applicable: rebuilt, faults
   eco_compare: plan: 335 cells and 3 flops to add, 120 pins to rewire, 0 registers to remove
   SIGNOFF PASS vcat_au4_eco2: 31 passed; not applicable: rebuilt, levels, faults
   eco_compare: plan: 271 cells and 0 flops to add, 54 pins to rewire, 12 registers to remove
   SIGNOFF PASS vcat_rx_eco2: 32 passed; not applicable: rebuilt, faults
   grade_floorplan: PASS
   SIGNOFF PASS vcat_au4_g115: 30 passed; not applicable: frozen, rebuilt, levels, faults
   grade_floorplan: PASS
   SIGNOFF PASS vcat_rx_g115: 31 passed; not applicable: frozen, rebuilt, faults
   Flat: slow func clk_core: insertion delay 3.265 ns, skew 0.425 ns, within the limits of 5.1 and 0.7 ns
   Flat: slow func clk_core allocation: 16 capture offsets, 4 windows, skew 0.425 ns, PASS
   netlist-match: PASS at 8.70 ns
   handoff: vcat_rx: 11 views in build/handoff/g115/vcat_rx, commit 087e59d8aa27 (clean)
   read-loop: PASS, every read returned within 7 core cycles
   signoff: SIGNOFF PASS at both levels of release 1.0, of ECO 1 (release 1.1), of ECO 2 (release 1.2) and of the 115 MHz grade, and every own check passed

Every record check passed against the figures in ``runs/signoff.csv``, 20 to 22 items a
configuration. The sign-off figures are those of the earlier runs:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Checks
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Earlier run with the same figures
   * - ``vcat_au4``
     - 30
     - +1.456
     - +0.087
     - S5, REL12
   * - ``vcat_rx``
     - 31
     - +0.393
     - +0.089
     - S6, REL12
   * - ``vcat_au4_eco1``
     - 31
     - +0.966
     - +0.088
     - S9, REL12
   * - ``vcat_rx_eco1``
     - 32
     - +0.393
     - +0.089
     - S13, REL12
   * - ``vcat_au4_eco2``
     - 31
     - +0.916
     - +0.088
     - S15, REL12
   * - ``vcat_rx_eco2``
     - 32
     - +0.387
     - +0.088
     - S16, REL12
   * - ``vcat_au4_g115``
     - 30
     - +0.213
     - +0.102
     - S17, S19
   * - ``vcat_rx_g115``
     - 31
     - +0.504
     - +0.075
     - S18, S20

The grade's load reads 53.357 ns a group word and its drain 368 cycles for 368 words. Its
surviving mutants are ECO 2's (partition 16 and 106, top 10, 23, 29 and 93), and the proofs
of ``make mutant-proofs``, ``mutant-proofs-eco2`` and ``mutant-proofs-grade`` all ended as
expected.

The six earlier layouts
-----------------------

The routed DEF and netlist of each of the six earlier configurations are byte for byte
REL12's, compared with ``cmp`` against the clean clone of commit ``29d9f5c`` (the netlists'
lines are left out below). Each GDS holds the same layout as REL12's by KLayout's layout
comparison (``klayout.db.LayoutDiff``), and the files differ only in the time stamps of the
library and its cells. The same comparison, given ECO 1's partition in place of ECO 2's,
reports all three files of that level as different. The comparison is a short script
outside the project, run once for this record.

.. code-block:: text

   same bytes: vcat_au4/6_final.def
   same records: vcat_au4/6_final.gds
   same bytes: vcat_rx/6_final.def
   same records: vcat_rx/6_final.gds
   same bytes: eco1/vcat_au4/6_final.def
   same records: eco1/vcat_au4/6_final.gds
   same bytes: eco1/vcat_rx/6_final.def
   same records: eco1/vcat_rx/6_final.gds
   same bytes: eco2/vcat_au4/6_final.def
   same records: eco2/vcat_au4/6_final.gds
   same bytes: eco2/vcat_rx/6_final.def
   same records: eco2/vcat_rx/6_final.gds
   result: all same

The grade's routed DEFs and netlists are byte for byte those of G15 (SHA-256 beginning
``f6c343ae8b2f`` and ``892d1468b521``), and its GDS files the same layouts. Its hand-off
views in ``build/handoff/g115/`` now come from a clean checkout. They are K2's files but
for the time stamps in the GDS and SPEF headers and the manifests, which name the commit.

CI run C13 on commit ``480e35f``, the records of this run added, passed on a clean clone
with an empty ``HOME`` in 14 minutes 24 seconds.

What this run leaves
--------------------

- The comparison of the six layouts with REL12's was made after the run, outside
  ``make signoff``, which does not compare a rebuilt release with an earlier build.
- Every weakness listed in R21 for the grade and in R17 for release 1.2 stands. REL13
  changes no design file.
