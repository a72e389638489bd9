=====================================================================
R25: the 115 MHz grade's top with the kit's extra DRC rules
=====================================================================

Sign-off runs of a top over 10,000 cells leave the kit's extra DRC rules out, so every
earlier top layout had a run of its own with them (D1, D3, D4: ``signoff run
signoff/vcat_rx_drc.toml --only drc``). The 115 MHz grade's top is a new layout, and its
runs S18, S20 and REL13 ran the deck without them (590 rules, where the grade's partition
ran 862). D6 runs them on the grade's top as it stands with ECO 3's partition inside
(layout L2, record R24), on commit ``2316666``:

.. code-block:: text

   signoff run -j 4 signoff/vcat_rx_drc.toml -D build=build/eco3/g115 --only drc --out build/signoff/drc_g115_eco3

   PASS  drc          3 of 3 items passed, 2882 s
           note: black boxes, not checked inside: vcat_au4 (passed in .../vcat_au4_g115_eco3/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   deck: ran 862 KLayout rules
   Rule M5.d: 5 error(s)

No marker is counted. The raw markers all lie inside the four partitions, which the run
takes as black boxes on the strength of the partition's own run S23 (862 rules, no
marker):

- five M5.d pads (0.29 x 0.2 um of Metal5 where a Via4 lands at the end of a partition's
  own Metal5 wire, which the merged GDS holds apart from its wire), of the kind that D1, D3
  and D4 found at the released and ECO tops;
- four M2.a and four M2.b edge pairs, one of each in every partition at the same place,
  4.8 um above the partition's south edge and 833 um from its west edge, each 5 nm long,
  which the grade top's own sign-off runs (S24) find in the same places.

The first try
-------------

D5, on commit ``6b5da9a``, ran the same configuration while the ECO 3 sign-off runs and
CI run C16 shared the machine, before the grade's partition had a passing run of its own.
With no such run the partitions were checked flat inside the top, the extra parts took 14
to 20 GB each, and the out-of-memory killer ended three of the four running at a time
(the 167 front-end extra rules, LU.d and LU.d1). The parts that finished found nothing,
and the run gave no verdict:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 7306 s
           error run: klayout exited with -9: no output; see .../drc_g115_eco3/drc/extra0.log

D6 ran alone after S23 had passed, with the partitions as black boxes, in 2,882 s and at
most about 9 GB.

What failed or went unchecked
-----------------------------

- The partitions' insides are checked by their own run S23, not again in the top's
  merged GDS, as at D4.
- The M2.a and M2.b edge pairs were not traced to the shapes that make them, because
  they lie inside a black box and the partition's own run has none.
- Density rules are not run by any of these decks.
