R09 Closure of the top at sign-off's parasitics
===============================================

Since R08 the routed reports extract the layout as sign-off does. On the top built
from commit ``7e1dc75`` they read a setup miss at the slow corner and a thin hold
margin at the fast one::

   Timing: slow func clk_core: setup -0.247 ns, hold 0.028 ns
   Timing: fast func clk_core: setup 2.989 ns, hold 0.021 ns

   u_decoder.word[17] -> g_link[0].u_reg_link.u_request_gate.u_cell/GATE   -0.247 (VIOLATED)
   u_decoder.word[7]  -> u_return_queue.g_slot[2].data_held[24]/D           -0.241 (VIOLATED)

Both paths leave the host decoder at the west end of the south band and cross
most of it on long wires, for example ``rebuffer1683`` (``sg13g2_buf_2``) on
0.432 pF with a slew of 1.33 ns. The same layout read +0.442 ns on its global
routes, so the repairs after the tree and on the global routes never saw the miss.

Cause
-----

The repairs estimate wires from the platform's values, which were fitted on other
designs. The top's own layout was measured against them. Each net's extracted
capacitance and resistance (OpenROAD's extractor, as sign-off runs it, 44,059
nets) was fitted against its routed length on each layer and its cuts:

============ ======================== ========================
Layer        Platform (ohm/um, fF/um) Extraction (ohm/um, fF/um)
============ ======================== ========================
Metal2       2.535, 0.169             0.442, 0.127
Metal3       1.543, 0.183             0.447, 0.220
Metal4       0.631, 0.166             0.432, 0.126
Metal5       0.684, 0.086             0.441, 0.143
TopMetal1    none                     0.011, 0.140
Via1 to Via4 2 ohm a cut              20 ohm a cut
TopVia1      0.4 ohm a cut            4 ohm a cut
============ ======================== ========================

The long nets of the band run mostly on Metal3 and Metal5, where the platform's
values are low, and the estimates had no corner factor, while sign-off reads the
slow corner at 1.12 times the nominal capacitance. The router also breaks long
runs into short pieces joined by Metal4 jogs, about one cut every 20 um, so a long
net's resistance comes to 1.2 to 1.6 ohm/um, which no estimate of the global
routes can know.

The estimates were compared with the extraction endpoint by endpoint on the same
netlist (the layout's global-route database against its routed extraction), over
the 45 endpoints with less than 0.5 ns of routed slack:

================================= ========= ======== =========
Estimate                          Mean      90%      Worst
================================= ========= ======== =========
Platform values                   +1.478    +1.942   +2.039
Fitted values, nominal            +0.393    +0.673   +1.037
Fitted values, 1.12 times C       -0.248    +0.002   +0.373
================================= ========= ======== =========

A positive figure is an estimate that reads the path better than the extraction.
With the fitted values at the slow corner's capacitance, the estimate is close and
mostly on the safe side. Over the 95 endpoints under 1 ns the worst is +0.844 and
nine in ten are within +0.147 ns. The clock nets read 20 to 25% more capacitance
in the estimate than extracted, which makes the estimated skew a little
pessimistic.

Fix
---

- The settings carry the fitted values, which ``flow/wire_rc.tcl`` sets for the
  tree and global-route stages, with the capacitance at 1.12 times nominal. One
  set serves both corners of a session, because values given by corner changed
  the estimates of both corners. The fast corner therefore sees the slow corner's
  wires, which reads its hold a little worse (-0.058 against +0.025 ns on the
  global-route database). Without the settings the estimates are the platform's,
  and the partition's placement and global-route estimates were shown to be
  identical to those of the platform's script at both corners.
- The repairs after the tree and on global routes aim at 0.15 ns of setup slack,
  the spread measured above.
- Metal3, a horizontal layer, keeps 5% of its tracks back in the global route,
  not 10%. The overflow that stopped the first trials lay on single horizontal
  edges near partition 2's pins (x 2,808 and 2,995 um, y 396 to 468 um), where
  the long nets to the partitions' pins cross, and the router reported free
  tracks on each of them.
- A new stage, ``flow/eco_rx.tcl`` (``5_3_eco``), runs between the detailed route
  and fill. It extracts the routed top as sign-off does, at both corners, repairs
  setup under 0.08 ns and hold under 0.04 ns, routes the touched nets again
  incrementally and extracts anew, for at most two rounds. It fails on router
  violations, wiring faults or antenna violations. Fill reads its database.

Trials
------

All trials start from the same synthesized netlist of commit ``7e1dc75``, with
partition views copied from the routed partition. "Tree" is the slack after the
tree and its repair, on placement estimates; "route" the slack on global routes;
the routed figures are the routed reports (slow corner setup, fast corner hold,
functional mode). Area is the standard-cell area without fill.

===== ============================================= ======== ======== ======== ================== ==========
Trial Change                                        Tree     Route    Overflow Routed             Area (um2)
===== ============================================= ======== ======== ======== ================== ==========
T0    flow of ``7e1dc75``                           +0.058   +0.442   0        -0.247 / +0.021    959,496
T1    capacitance at 1.12 times, platform values    -0.500   +0.344   1        not routed         984,170
T2    fitted values, margin 0.15 ns                 -1.563   +0.201   1        not routed         976,722
T3    T2, unit guides at a density of 0.6           -0.364   -0.187   81       not routed         965,090
T4    T2, Metal3 keeps 5% (the result)              +0.324   +0.463   0        +0.406 / +0.038    985,132
T4    after the repair on extracted routes                                     +0.406 / +0.095    986,914
T5    T1, Metal3 keeps 5% (a check)                 +0.127   +0.251   0        not routed         968,559
===== ============================================= ======== ======== ======== ================== ==========

The areas of T1 to T3 and T5 are at global route. T3 spread the deframer wider,
which placed the band differently and overflowed far more, so the guides were
left as they are. T5 shows that the Metal3 share alone clears the overflow for a
second placement and repair.

Before its repair the T4 layout held 0.038 ns of hold at the fast corner in both
modes (``u_fifo.g_bank[0].u_ram.u_macro/A_DIN[1]``), which the stage's aim of 0.04
ns took up with 233 hold buffers. It found -0.012 ns in the flow's constraints,
which time both modes at once.

Two checks tested the repair on extracted routes alone, on copies:

- On the T4 route with a setup aim of 0.5 ns, one round gave +0.518 ns setup and
  +0.082 ns hold on the new extraction, with no router violation.
- On the failing T0 route, two rounds added 159 buffers and 295 hold buffers
  (963,951 um2, 0.5% more). The routed reports then read +0.702 ns setup at the
  slow corner and +0.093 ns hold at the fast one, in both modes. The stage itself
  ended at -0.076 ns on the flow's constraints, on the path through the reset
  bypass multiplexer into ``u_au4_3/rst_core_n``, which only the free scan
  controls of those constraints give. That path has +3.5 ns of slack in the
  functional mode.

The fitted values were also held against T4's own layout. Over its 40 endpoints
under 1 ns of routed slack the estimate read a mean of +0.043 ns, but the host
decoder's paths at the crowded west end of the band read up to 0.80 ns too well
(``u_decoder.reserved[2]``, +0.511 ns routed) and the ``host_ready`` port 1.19 ns.
These still had over 0.43 ns of routed slack, and the margin does not cover them,
so the repair on extracted routes remains the stage that catches such a path.

The repair alone thus closed T0 at less area than T4. T4 is kept because it
reaches the detailed route with setup met on sign-off's parasitics, leaving the
repair to hold margins and to later changes of the netlist.

Result
------

The routed reports of T4 (worst over all path groups):

====== ======== =========== ========== ===========
Corner Mode     Setup (ns)  Hold (ns)  TNS (ns)
====== ======== =========== ========== ===========
slow   func     +0.406      +0.264     0
slow   shift    +25.786     +0.264     0
typ    func     +1.808      +0.181     0
typ    shift    +27.228     +0.181     0
fast   func     +2.419      +0.095     0
fast   shift    +28.052     +0.095     0
====== ======== =========== ========== ===========

Flat timing with the four routed partitions (``flow/report_flat.tcl``), core
clock: skew 0.505 ns and insertion delay 3.240 ns at the slow corner, 0.265 and
1.420 ns at the fast one; line clock 0.395 and 3.125 ns at the slow corner. The
router left no violation, wiring fault or antenna violation, and the global route
no overflow. ``make targets-rx`` passes its seven items (utilization 50.2%,
channels 29.76 um, die 4,253.28 x 2,128.14 um).

The flow is repeatable: built twice from the floorplan on, T4 gave the same final
database, byte for byte. On six threads the top took 8 s to place, 20 s for the
tree, 9 s for the global route, 35 s for the detailed route, 75 s for the repair
on extracted routes (about half of it the two extractions) and 35 to 45 s for
each routed report.

What was not checked
--------------------

Sign-off was not run on the result, so its figures rest on the routed reports,
which matched sign-off within 2 ps on register paths in R08. The partition was
not rebuilt: the top read copies of its routed views and the flat timing its
routed netlist and parasitics. The partition's own stages were not run with the
changed scripts. Only their estimates were compared. The fitted values come from
the top's layout of commit ``7e1dc75`` alone. The repair on extracted routes was
tried on two layouts, not on a changed netlist, and it judges both modes through
the flow's constraints, not mode by mode. The typical corner is not in its
repairs. The GDS, its DRC and LVS, and the strict antenna deck were not run.
