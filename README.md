# Sulfur-VCAT

Sulfur-VCAT is the SDH virtual-concatenation and LCAS receive analyzer of a transport
test-set chip, ported from sky130 to IHP SG13G2 and closed at 103 MHz. It takes the
STM-4 payload from the chip's SDH framer, stores each member of a VCAT group in the
delay buffers of its AU-4, realigns the members by multiframe indicator, reads them
back in sequence-number order and deframes the GFP-F Ethernet frames that the group
carries. A host configures it and reads its status over an in-band command stream,
and frames and register returns leave on one output stream.

The design has two levels: the hardened partition `vcat_au4`, one AU-4 with four
1024x32 delay buffers, placed four times, and the top `vcat_rx` with the member
table, read scheduler, GFP-F deframer and a 1,024-word output FIFO on two 512x32
macros.

![Routed top vcat_rx with the four partitions along the north edge](doc/images/vcat_rx.png)

The routed top, with the partitions along the north edge and the top's logic and FIFO macros in the south band (layout of commit `a2a7e25`; `doc/images/vcat_rx.png` and `doc/images/vcat_au4.png` are written by `flow/layout_image.tcl` from the routed DEF, at 6 and 4 um a pixel).

## Targets and results

Figures name the run that made them: `S1` is the whole sign-off run of the
partition and `S2` of the top, both on the layout built from commit `a2a7e25`
(`make final-au4 final-rx`, then `signoff run`); `S3` and `S4` are the same runs
with the testbench of commit `3da4a05`; `F1` is the flow's own routed
reports and `make checks` on the same layout; `C1` is CI on commit `3da4a05`
(bench, coverage and mutants with the final testbench); `R01` to `R05` are the
records in `runs/`. Slow is 1.08 V and 125 C, fast 1.32 V and -40 C, with 5% OCV.

| Target (the specification's) | Required | Measured | Run | Met |
|---|---|---|---|---|
| Core clock, partition setup, slow | >= 0 at 9.71 ns | +1.322 ns | S1, S3 | yes |
| Hold, partition, fast | >= 0 | +0.086 ns | S1, S3 | yes |
| Core clock, top setup, slow | >= 0 at 9.71 ns | +0.166 ns | S2 | yes |
| Hold, top, fast | >= 0 | +0.055 ns | S2 | yes |
| Line clock setup, slow (partition / top) | >= 0 at 12.86 ns | +4.999 / +4.495 ns | F1 | yes |
| Insertion delay, flat through the hierarchy | <= 5.1 ns | 2.955 ns core, 3.200 ns line | F1 | yes |
| Skew per domain, flat, registers and macro clock pins | <= 0.7 ns | 0.450 ns core, 0.445 ns line | F1 | yes |
| Read request to returned data | <= 7 core cycles | 7 by construction: the loop holds exactly the plan's seven registers; no committed test measures it | `doc/spec.rst` | not measured |
| Throughput at full STM-4 load | <= 5.5 core cycles a word | 5.49 (11,144 cycles for 2,029 words) | S1, S2 (`test=workload`) | yes |
| Drain after a membership change | one word a cycle | 1.09 cycles a word (449 for 411) | S1 | no, listed |
| Differential delay | 0.85 ms | 3,978 words (0.85 ms at VC-4 rate) aligned, 4,060 refused | S1 (`test=delay`) | yes |
| Static IR drop, partition | <= 1.5% | 0.037% | S1 | yes |
| Static IR drop, top | <= 1.5% | 0.088% | S2 | yes |
| Starting utilization, partition | 52% | 46.6% | R05, `make targets-au4` | no, listed |
| Channels between partitions | <= 30 um | 29.76 um | `make targets-rx` | yes |
| Cells, partition (planned about 15,000) | ceiling 30,000 | 15,336 synthesized, 9 counters a member | S1 | yes |
| Cells, top's own logic (planned about 14,000) | ceiling 28,000 | 32,139 (30,689 without buffers and ties) synthesized | S2 | no, listed |
| DRC and LVS, partition / top | clean | 0 / 0 markers, LVS clean / clean | S1, S2 | yes |
| Mutants, partition | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | C1, S3 | yes |
| Mutants, top | 26 of 30, 14 of 20 | 24 of 30, 15 of 20 | C1, S4 | no, listed |
| Coverage, lines and branches | 90% | lines 100% and branches 92.7% (partition), 99.1% and 95.6% (top) | S1, S2 | yes |
| Scan shift through every chain | passes | 20 chains, 21,919 flops | F1 | yes |
| Four-state: no control output unknown after reset | passes | passes | F1 | yes |
| Remap record, sky130 reference synthesis, netlist match | done | not done | | no |


## Status

The partition `vcat_au4` is signed off: run S3 ends in SIGNOFF PASS (28 checks
passed, layout of commit `a2a7e25`, testbench of commit `3da4a05`). The top, and so
the design, is **not signed off**: run S4 ends in SIGNOFF OPEN, with 29 checks
passed, the partition's level check among them, and its mutant draw open. These items
stand in `signoff/pending` with their figures and causes:

- the top's mutant draw, 24 of 30 caught against 26;
- the partition's starting utilization, 46.6% against 52%, which the delay-buffer
  column's fixed outline prevents at any counter setting;
- the top's own cell count over the plan's 28,000 ceiling (the sign-off size bar
  of 1.5 times passes);
- the drain rate after a membership change, 1.09 core cycles a word against one.

The partition's first whole run (S1) failed only its mutant draw, which the
improved testbench then caught 28 of 30 and 18 of 20 (C1, S3). Not done
yet: the sky130 reference synthesis, the remap record and the netlist-match run on
both netlists. Known weaknesses, found by reasoning or by the protocol models and
not covered by a bench run, are listed in `doc/models.rst` and `doc/spec.rst`
(a realignment onto words lost before an overflow record; loss of lock of a member
that carries no payload realigns the whole group).

The RTL is frozen at commit `e1bae13`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/ihp.f` and `rtl/sky130.f` pick the memory, clock-gate and synchronizer wrappers of each kit |
| `tb/`, `tests/cases/` | self-checking testbench and the vectors the reference model writes |
| `model/` | Python reference model and vector generator; `model/murphi/` the two protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`, and the layout and view modes) |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, GDS and report scripts |
| `checks/` | the project's own scan-shift, four-state and flat-timing checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table and protocol models |
| `runs/` | the run table and the record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Running it

The test command, which `.ci/run` calls on a clean checkout, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at
both levels, the partition through placement with its stage checks, equivalence of
that netlist with the RTL, the sign-off command's early checks of both placed
levels, and the floorplan and scan target checks. On five cores of this machine it took
29 minutes (run C1), over the 20 minutes aimed at: the top's early check needs the
partition's routed views, so CI builds the partition to GDS, and the two mutant draws
take about 8 and 10 minutes.

`make final-au4 final-rx` builds both levels from RTL to GDS, with their views,
timing reports and pictures, in about two and a half minutes on eight threads.
`make checks` runs the project's own checks on the routed levels, `make model` the
protocol models (outside CI; it needs the Debian package rumur), and
`signoff run signoff/vcat_au4.toml` then `signoff run signoff/vcat_rx.toml` the
sign-off. The sign-off command `signoff` is a required tool; the tools that the
flow runs, and which step each runs, are listed in `tools/README.rst`.
