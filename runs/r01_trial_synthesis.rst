R01 Trial synthesis and the counter setting
===========================================

Commits ``66ca146`` (partition RTL) and ``afff3e4`` (top RTL), synthesis at the
slow corner (1.08 V, 125 C) with ``make synth-au4`` and ``make synth-rx``.

The first synthesis of each level, at the planned 8 counters a member, gave the
counts below. The top's count leaves the partitions out.

============ ======= ======= ============ ==================== ======================
Level        Cells   Flops   Clock gates  Without buffers, ties Standard-cell area
============ ======= ======= ============ ==================== ======================
vcat_au4     14,488  2,868   65           13,539               246,487 um2
vcat_rx      31,687  9,590   285          30,037               686,588 um2
============ ======= ======= ============ ==================== ======================

Cause and decision
------------------

The specification asks for ``COUNTERS_PER_MEMBER`` between 4 and 12, set to come
nearest 15,000 cells a partition. The partition was synthesized at each setting
from 8 to 12 (commit ``ac964d0`` with the package value overridden in a copy):

=========== ======= ===================== ======= ============================ ==========================
Counters    Cells   Without buffers, ties Flops   Area, synthesis / after scan Utilization, plan's definition
=========== ======= ===================== ======= ============================ ==========================
8           14,287  13,327                2,868   246,434 / 288,150 um2        44.2%
9           14,769  13,846                2,964   254,197 / 297,311 um2        45.6%
10          15,425  14,416                3,072   264,581 / 309,264 um2        47.5%
11          16,465  15,344                3,180   277,803 / 324,061 um2        49.7%
12          16,665  15,594                3,288   284,731 / 332,558 um2        51.1%
=========== ======= ===================== ======= ============================ ==========================

Nine counters come nearest 15,000 cells, so the package sets 9 (commit ``58c6fb0``).
After the later partition fixes the partition has 15,044 cells at 9 (commit
``93cb82e``).

The top is 2.3 times its planned 14,000 cells and over the plan's 28,000 ceiling.
The member table alone holds about 4,500 registers: 12 entries of 8 MFI slots, each
with a start count, ring offset, MFI, SQ and CTRL, which review case 3 requires.
The specification now plans 32,000 cells for the top. The size check of the
sign-off command allows 1.5 times the locked 28,000 and passes.

What is open
------------

The partition's starting utilization misses 52% at every setting. The four delay
buffers (4 x 385.37 um) and the two 60 um channels fix the height of the smallest
1.6:1 outline, 1,044 x 1,671 um, and even 12 counters fill only 51.1% of it. The
item stands in ``signoff/pending``.
