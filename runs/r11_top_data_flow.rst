R11 Top floorplan by data flow
==============================

The routed top of S4 held the reinterleaver at the west end of the south band, against the plan's
order. The placer had no reason to keep it near the crossbar: its inputs come from the centre, its
outputs go east, and its many configuration inputs pulled it west, where the band had room. The
units after the crossbar are now placed by the data flow with scripted guides, and the band's
congestion that the guides and the narrower partitions brought was cured at its causes.

Guides
------

``flow/floorplan_rx.tcl`` holds each unit's registers, and the logic that feeds only them, in a
region during global placement (``unit_cone``): the reinterleaver east of the crossbar, the deframer
over the western FIFO macro, and the output arbiter at the east edge. The regions are released right
after global placement, because the placer closes a region to every other cell, and with them kept
the clock tree could not reach in: the register arrivals then spread over 0.626 ns against 0.263 ns.
A first try held registers alone, and the deframer's own logic, shut out of its region, missed by
3.6 ns on long wires.

Congestion
----------

Three faults followed, each found on the global route's report and map:

* Host pins at the top of the west edge met the member table's wires in the corner under partition
  0, and the global route took them north through the strip beside the partition. The host pins now
  take the lower half of the west edge.
* Lanes of 11 rows north and south of the regions were too narrow for the buses to and from the
  partitions' pin rows; the global route again took them round the west end. The lanes are 16 rows.
* With the scheduler changes of the specification's change list the member table and the scheduler
  grew by about 2,000 cells. Held apart, the scheduler's view multiplexers, which read every slot of
  the table, filled the band at the border between them (156 edges over capacity). They are now held
  together in one region west of the crossbar.

A full global route now follows whenever the incremental routes after repair leave overflow.

.. list-table::
   :header-rows: 1

   * - Layout
     - Reinterleaver centroid x (um)
     - Overflow at global route
     - Routed setup, slow (ns)
     - Routed hold, fast (ns)
     - Flat skew, core, slow (ns)
   * - S4, no guides (commit ``a2a7e25``)
     - 303
     - 0
     - +0.166 (sign-off)
     - +0.055 (sign-off)
     - 0.450
   * - registers only in regions
     -
     - not routed (placed WNS -3.61)
     -
     -
     -
   * - regions kept through the tree
     - 2,401
     - 0
     - +0.935 (old extraction)
     -
     - 0.630
   * - final scheduler, table apart from scheduler
     -
     - 156
     -
     -
     -
   * - final (commit ``b75c672``)
     - 2,464
     - 0
     - +0.394
     - +0.089
     - 0.535

The routed figures of the last row are the flow's own reports, which extract as sign-off does since
R08; the top's repair stage of R09 runs after the detailed route. ``doc/images/vcat_rx_units.png``
shows the placed band of commit ``b75c672`` with its units marked, west to east: the reset and line
input, the member table and scheduler, the crossbar's registers at the centre, the reinterleaver, the
deframer, the FIFO logic over its macros and the output arbiter at the east edge.

Left open: the band is near its routing limit, since the die's area goal leaves it 480 um high, and
its first global route finds 4 to 8% of the die above what detailed routing can fill; the repair's
reroutes then clear it. Each guide was judged on a single placement draw.
