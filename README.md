# Weka-BTR

Weka-BTR is the bond test and repair engine for one quadrant of a stacked
processor's hybrid-bond field. Eight hardened tiles (`btr_tile`) compare the
captured bond data of their groups against a regenerated pattern, and the top
(`btr_top`) sequences the runs, keeps two fail maps per group in eight SRAMs,
allocates the spare rows and columns, drives the repair map and serves an
APB3 register file. It is built in ASAP7 for 1.5 GHz at the slow corner, with
the tiles on the switched rail VDD_BT.

![Groups 2 and 3 of the placed top: tiles above, SRAMs upright under them](runs/pictures/top_run03_place_g2_g3.png)

*Groups 2 and 3 of the placed strip, run 03 (commit 4eeca4c).*

The design is **not signed off**. The table gives each target with the
latest measured figure, the run that measured it and the commit it ran on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile, slow corner setup | 666.667 ps, 20 ps uncertainty, 5% OCV | +17.3 ps after routing, at sign-off | 02c, 4eeca4c |
| Core clock, top, slow corner setup | as above | +15.5 ps at placement (-1 ps after a trial clock tree); not routed | make top-place, 355e59b |
| Hold, fast corner | 8 ps uncertainty | tile +7.2 ps at sign-off; top -4.2 ps at placement, before its clock tree (open) | 02c; make top-place, 355e59b |
| Throughput, R = 48 | at most 224 cycles a run | 223 cycles (`FIGURE run_cycles`) | top bench workload, f817a1d |
| Stop-on-fail latency | at most 9 cycles | 7 cycles | top bench sof, f817a1d |
| Rows per pass | 16 to 48, nearest 34,000 tile cells | 48 (tile 16,180 cells at first synthesis) | 01, 606375b |
| Tile utilization | 62% | 60.5% routed | 02c, 4eeca4c |
| Channels | at most 12 um | 11.664 um | 03, 4eeca4c |
| Top cells | at most 90,000 synthesized logic cells | 55,967 | 03, 4eeca4c |
| Static IR, VDD_BT share in the tile | 0.6% at peak | 0.487% (18.4 mW, worst pattern) | 02c sign-off, 4eeca4c |
| Static IR, top rails | 1.8% at peak | not measured yet | |
| SLVT share | at most 35% | 0% by construction (no SLVT library is given to synthesis or repair); own check pending | |
| Scan chains | at most 1,600 flops | tile 1,417 to 1,419; top 3,220 (open) | 02c, 03 |

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's self-test, the benches and mutant checks of both levels
through the sign-off command, the tile flow through detailed routing with its
floorplan, early sign-off and equivalence checks, and the top flow as far as
it goes. `make tile-final` and `make top-place` build single levels; results
land in `build/`, which may be a link to a cache folder.

The project needs these installed tools: the `signoff` command (the
project's sign-off, configured in `signoff/`), OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys, Verilator and KLayout, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | `common/` wrappers and settings, `tile/`, `top/` |
| `model/` | reference model, its self-test and case generator |
| `tests/` | benches, case files, power-off, scan-shift and four-state checks |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | layout settings, floorplans, grids, scan, checks |
| `upf/` | power intent of the two domains |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and run records |
| `tools/` | everything that names the flow's own tools |

## Status

Closed so far: the specification and reference model, the full RTL at
R = 48, both benches (all runs pass), the tile through routing and GDS at
1.5 GHz, and the top through placement at 1.5 GHz.

Open items are listed with their figures in `signoff/pending`: the top's
mutant score, the top's hold before its clock tree, and the top's scan
chain length, which needs more top scan ports than the planned 36 chains
allow. The top has not yet been routed, and no whole sign-off of the top
has run. The run records in `runs/` give the causes and fixes so far.
