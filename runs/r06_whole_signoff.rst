R06 Whole sign-off of both levels
=================================

Layout built from commit ``a2a7e25`` with ``make final-au4 final-rx``; both
``signoff run`` calls with ``--record``. The partition was run again with the
testbench of commit ``3da4a05`` (same layout), see below.

Partition, first run (S1)
-------------------------

27 checks passed, among them slack (+1.322 ns setup, +0.086 ns hold), drc, lvs,
routing, antenna, crossings, equiv, rtl, gatesim, coverage (lines 100%, branches
92.7%), power (4.24 mW) and ir (0.037%). Only the mutant draw failed::

   fail all: 66.667 % (at least 85), 20 of 30 caught
   fail control: 45 % (at least 70), 9 of 20 caught

The survivors sat mostly in counters, member 2's H4 and LCAS fields and the
arm control, which the bench read only as 'not checked' values. The bench and the
model now check every partition register exactly and inject MFI errors, loss of
lock, CRC-errored packets and field changes on every member (commit ``043687b``).
CI on commit ``3da4a05`` (C1) then caught 28 of 30 and 18 of 20.

Top (S2)
--------

28 checks passed: slack (+0.166 ns setup at the slow corner, +0.055 ns hold at the
fast one, with sign-off's own extraction, against +0.930 and +0.095 ns in the
flow's reports), electrical, clocks (own skew 0.256 ns, latency 3.21 ns), drc (no
marker, main rules), lvs, routing, antenna, grid, power (36.2 mW), ir (0.088%),
crossings, equiv, rtl, gatesim, coverage (lines 99.1%, branches 95.6%) and the
locked throughput goal (5.492 core cycles a word against 5.5). Two failed::

   fail all: 63.333 % (at least 85), 19 of 30 caught
   fail vcat_au4: build/signoff/vcat_au4/report.json says FAIL

The second follows from the partition's mutant failure in S1. With the improved
bench the top catches 24 of 30 and 15 of 20 (C1), short of 26 of 30; the six
survivors and their causes stand in ``signoff/pending``.

What was not checked
--------------------

The stricter antenna deck of the closing notes was not run at the top; the
router's and sign-off's antenna checks found nothing. DRC of the top ran without
the kit's extra rules, as at a release.

Partition again (S3)
--------------------

The same layout with the testbench of commit ``3da4a05``::

   PASS  mutants      2 of 2 items passed, 457 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS vcat_au4: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Figures: setup +1.322 ns, hold +0.086 ns, 15,336 synthesized cells, 341,241 um2 of
cells, 4.24 mW on the workload, IR drop 0.037%.

Top again (S4)
--------------

The same layout with the testbench of commit ``3da4a05``; the partition's level
check now finds S3::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN vcat_rx (not signed off): 29 passed; open: mutants

``runs/signoff.csv`` holds the figures that S3 and S4 recorded.
