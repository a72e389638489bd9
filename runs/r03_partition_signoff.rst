R03 First whole sign-off of the partition
=========================================

Commit ``637e718`` layout (built from ``0392d19``), ``signoff run`` on the routed
partition, 24 checks passed.

Failures and causes
-------------------

``drc`` failed rule NW.b1 in 132 places::

   fail rule/NW.b1: 132 of '5.1.NW.b1 : Min. PWell width between NWell regions
   (different net) is 1.8 um' at (401.47, 835.38) in vcat_au4 ...

All markers lay on one line between delay buffers 1 and 2, whose edges face each
other. Both buffers carry n-well up to their edges, and the floorplan left
1.74 um between them. The column now reserves 2 um there (commit ``77d5270``), which
adds one row to the outline (1,046.88 x 1,674.54 um).

``parasitics``, ``power`` and ``ir`` failed on 87 port nets::

   error run: the parasitics do not fit the layout (instance au_index\[0\]_antenna:A not found)

The diodes placed beside each input pin were named after the pin, brackets
included, and extraction escaped the brackets and then found no such cell. They are
now named ``antenna_au_index_0`` and so on (commit ``637e718``).

``record`` failed because ``runs/signoff.csv`` had no row yet.

Result
------

The next whole run (layout of commit ``a5dfbe3``) passed 26 checks, including drc,
lvs, parasitics, power (4.16 mW) and ir. ``mutants`` failed (20 of 30 and 9 of 20
caught), which the bench now answers with better tests, and ``record`` failed as
before.
