=====================================================================
R25: the 115 MHz grade's top with the kit's extra DRC rules
=====================================================================

Sign-off runs of a top over 10,000 cells leave the kit's extra DRC rules out, so every
earlier top layout had a run of its own with them (D1, D3, D4: ``signoff run
signoff/vcat_rx_drc.toml --only drc``). The 115 MHz grade's top is a new layout, and its
runs S18, S20 and REL13 ran the deck without them (590 rules, where the grade's partition
ran 862). D5 runs them on the grade's top as it stands with ECO 3's partition inside
(layout L2, record R24):

.. code-block:: text

   signoff run -j 4 signoff/vcat_rx_drc.toml -D build=build/eco3/g115 --only drc --out build/signoff/drc_g115_eco3

The run
-------

D5 started on commit ``6b5da9a`` and ended after 7,306 s without a verdict on the deck:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 7306 s
           error run: klayout exited with -9: no output; see .../drc_g115_eco3/drc/extra0.log
   SIGNOFF FAIL vcat_rx_drc (not signed off): 0 passed; failed: drc

The deck runs in nine parts, four at a time with ``-j 4``, each on the flat 208 MB GDS of
the top with its four partitions. The extra parts take 14 to 20 GB each, and the kernel's
out-of-memory killer ended three of them on this machine's 47 GB while other runs
shared it (the ECO 3 sign-off runs and CI run C16). The parts that finished found
nothing:

================================================ ========== =========
Part                                             Markers    Time
================================================ ========== =========
Main deck, front end                             0          3,116 s
Main deck, back end                              0          3,061 s
Latch-up LU.a                                    0          about 1 h
Latch-up LU.c, LU.c1                             0          about 1 h
Metal rules from M1.c (93 rules)                 0          about 1 h
Wells                                            0          about 1 h
Front-end extra rules (167: Act, Cnt, CntB, Gat, killed      \-
NW, pSD, nSDB, Seal, Pad, MIM, resistors,
transistors and others)
Latch-up LU.d                                    killed     \-
Latch-up LU.d1                                   killed     \-
================================================ ========== =========

A first attempt on the layout before the grade's fanout repair (R24) was stopped when that
layout was replaced. A second run with ``-j 2``, which fits in memory, would take about
five hours by the parts' times above, more than the session had left, and was stopped.

What failed or went unchecked
-----------------------------

- The kit's 167 front-end extra rules and the latch-up rules LU.d and LU.d1 are not
  checked on the grade's top. The top's own cells are laid by the same flow as the
  released tops, whose runs D1, D3 and D4 passed these rules, and the grade's partition
  passed all 862 rules in its own runs (S17, S19, S23), but neither stands in for a run
  of the grade's top.
- The run needs about 20 GB a part, so it must run alone with at most two parts at a
  time on this machine.
