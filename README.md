# Weka-BTR

Weka-BTR is the bond test and repair engine for one quadrant of a stacked
processor's hybrid-bond field. Eight hardened tiles (`btr_tile`) compare the
captured bond data of their groups against a regenerated pattern, and the top
(`btr_top`) sequences the runs, keeps two fail maps per group in eight SRAMs,
allocates the spare rows and columns, drives the repair map and serves an
APB3 register file. It is built in ASAP7 for 1.5 GHz at the slow corner, with
the tiles on the switched rail VDD_BT.

![Groups 1 and 2 of the routed top: tiles above, SRAMs on the south edge](runs/pictures/top_run07_g1_g2_routed.png)

*Groups 1 and 2 of the routed strip, run 07 (commit 036e795). Run 08 kept
this placement and routing and redrew M8 and M9; run 09 kept the placement
and built the designed clock trunk, and routed again.*

The design is **not signed off**: the tile passes the whole sign-off, and
the top is routed to GDS with its open items listed in `signoff/pending`.
The table gives each target with the latest measured figure, the run that
measured it and the commit it ran on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 26 checks | 06a, efdad53 |
| Sign-off, top | SIGNOFF PASS | layout 15 (`--only` runs of every check but the timing audit): all pass but `ir` (VDD 1.84%, VSS 2.18%, open in `signoff/pending`); layout 13 in a whole run of every mode: all pass but `ir` (VSS 2.12%) | 15, afe3d76; 14, 4435c4d |
| Core clock, tile, slow corner setup | 666.667 ps, 20 ps uncertainty, 5% OCV | +17.3 ps at sign-off | 06a, efdad53 |
| Core clock, top, slow corner setup | as above | +8.1 ps at sign-off (+19.8 ps in the flow) | 15, afe3d76 |
| Hold, fast corner | 8 ps uncertainty | tile +7.2 ps, top +5.7 ps, at sign-off | 06a, efdad53; 15, afe3d76 |
| Flat timing across both levels | met in every mode and corner | func setup +14.7 ps (slow), hold +7.4 ps (fast) | `make check-flat-timing` on 15, afe3d76 |
| Top clock tree | balanced trunk along the south band, tile pins early by the tile's insertion, branches up the channels | built by script, every branch within 34 ps at the slow corner after balancing | 09, a5f17ed |
| Port registers, top | within 30 ps of the mean clock arrival | 29.8 ps at SS, worst of every mode and corner | `make checks-port-skew` on 15, afe3d76 |
| Clock pin slew, typical | at most 60 ps | tile 42.3 ps, top 57.6 ps | `make checks-clock-slew` on 15, afe3d76 |
| Throughput, R = 48 | at most 224 cycles a run | 223 cycles (`FIGURE run_cycles`) | top bench workload, f817a1d |
| Stop-on-fail latency | at most 9 cycles | 7 cycles | top bench sof, f817a1d |
| Rows per pass | 16 to 48, nearest 34,000 tile cells | 48 (tile 16,180 cells at first synthesis) | 01, 606375b |
| Tile utilization | 62% | 60.5% routed | 06a, efdad53 |
| Channels | at most 12 um | 11.664 um | `make checks-utilization` on 05b, 4ecb7ff |
| Top cells | at most 60,000 (the sign-off limit) | 55,967 synthesized | 03, 4eeca4c |
| Static IR, tile | 0.6% at peak | 0.487% (18.4 mW, worst pattern) | 06a, efdad53 |
| Static IR, top rails | 1.8% at peak | VDD 1.84%, VDD_BT 1.69%, VSS 2.18% (VDD and VSS open; 1.78%, 1.69% and 2.12% on layout 13) | sign-off, 15, afe3d76 |
| DRC, top | no marker | 0 (47,973 V6, 5,624 M4 and 7 M6 markers on run 05b) | sign-off, 15, afe3d76 |
| SLVT share | at most 35% | 0% at both levels | `make checks-slvt` on 05b, 4ecb7ff |
| Mutants, top | 26 of 30, control 14 of 20 | 27 of 30, control 19 of 20, the rest argued equivalent | CI `top-function` on 78a74ba (record 04) |
| Scan chains | at most 1,600 flops | tile 1,417 to 1,419; top own chains 1,569 to 1,570, tile chains with their top segments 1,567 to 1,584 | 02c; 15, afe3d76 |

The RTL is frozen at commit 05cd9d3 (run record 06). A change to it now
needs a reason from a report, a review finding or a failing test.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's self-test, the benches, coverage and mutant checks of
both levels through the sign-off command, both levels through detailed
routing to GDS with their floorplan, early sign-off and equivalence checks,
flat timing across both levels, and the layout and netlist checks that need
no sign-off report. Steps run side by side where their inputs allow, and a
clean checkout takes about 20 minutes. Each step prints one line and keeps
its log in `build/ci/`, and a step whose input step failed fails without
running. `make tile-final` and `make top-final` build single levels; results
land in `build/`, which may be a link to a cache folder.

`make signoff` makes a release run, described in the next section.

`make handoff` builds the views that chip integration takes from the routed
block into `build/handoff/`, and `make handoff-check` reads each of them back
with the kind of tool that takes it. Weka-BTR Integration Notes, section 7,
describes the views, their sources and the results of the read-back.

The project needs these installed tools: the `signoff` command (the
project's sign-off, configured in `signoff/`), OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys, Verilator and KLayout, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

## Release run

A release run is made with

    make signoff

at the start of a working session, with the machine to itself. It builds
both levels to GDS, runs the sign-off command whole on the tile and then on
the top, and then every check of the project's own (`make checks`, `make
check-flat-timing` and the equivalence runs, described in
[checks/README.rst](checks/README.rst)). The call works in stages, and each
stage is redone only when the content of its inputs has changed since it
last ended. A call in a later session, on a checkout laid out anew, thus
takes up the stages that stand in `build/`. The stages are listed below in
the order in which they run, with their times on this machine.

| Stage | Redone when these change | Time |
|---|---|---|
| Tile build, synthesis to GDS and views | RTL, constraints, synthesis and layout scripts and settings | 2 min |
| Top build, synthesis to GDS | the same, and the tile's views and GDS | 5 min |
| Tile's whole sign-off run | the tile's GDS, DEF, netlists, RTL, bench, sign-off configuration and constraints, the keys of the open items, or its report | 15 min |
| Top's whole sign-off run | the same for the top, with the tile's views, GDS and verdict | about 7 h |
| Own checks, flat timing and equivalence | every call | 30 min |

The top's whole run needs the machine alone for about 7 hours from the
start of a session, because the timing audit of each mode takes 6.2 to 6.8
hours within the configuration's patience of 7 hours (run record 14). A
session ends without warning after 8 hours, so when a level had to be built
again, the top's run may not fit into the same session.

A whole run is recorded as done only once the sign-off command has ended
with a verdict (PASS, OPEN or FAIL). A run that was cut off, by the end of a
session or otherwise, is never taken as done. The next `make signoff` finds
the stages before it standing and starts the cut-off run again from its
beginning, so a release whose top run was cut is finished by calling `make
signoff` again at the start of the next session. `make -n signoff` lists the
stages that are due. It renews the content stamps and starts nothing.

Each level's verdict is printed with the time at which its run ended, also
by `make signoff-tile` and `make signoff-top`. A FAIL stands like any other
verdict until an input changes. Note that a run of the sign-off command with
`--only` and no `--out` overwrites the level's report folder, and the
level's whole run is then due again. To repeat a whole run on unchanged
inputs, its record `build/signoff_stages/NAME.done` is removed.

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
R = 48, both benches (all runs pass), the tile through routing, GDS and a
passing whole sign-off at 1.5 GHz, and the top through routing and GDS at
1.5 GHz with flat timing met across both levels.

The top's clk tree is the designed trunk of run 09: a balanced split tree
along the south band to a tap under each tile's clock pin, branches to the
tiles, the clock gates and both bands, and delay chains that bring every
branch to one latency. On the placement of run 08 it met setup by 25.5 ps
and hold by 10.5 ps at sign-off, where the stock tree met them by 17.8 ps
and 8.6 ps (run record 09).

The sign-off command's timing audit of the top searches from each of its
13,877 ports alone, before and after the path exceptions, which takes 6.2 to
6.8 hours for each mode; the three modes run side by side on one core each.
Earlier whole runs were cut by the command's patience (run 10) or by the
machine running out of memory (run 11). Run 14, a whole run of layout 13
with a patience of 7 hours, started alone at the beginning of a working
session, judged every check: `clocks`, `sdc`, `constrained` and
`exceptions` pass, and the verdict is SIGNOFF OPEN with `ir` open (run
record 14). The early run (`make top-early`, in CI) judges `sdc`,
`constrained` and `exceptions` on the placed top in about 11 minutes, and
the project's own port register skew and clock pin slew checks (`make
checks-port-skew`, `make checks-clock-slew`, described in
[checks/README.rst](checks/README.rst)) time the port registers and clock
pins at every corner.

The top's scan chains meet the bound of 1,600 flops within the planned 36
scan ports (run record 15). Each tile chain continues through a segment of
top flops cut from the tails of the top's own chains, and a select inserted
by the scan stitch passes the tile by while its clamps are closed, so the
segments shift with VDD_BT off. Layout 15 also keeps every group's north
ports above its own tile, and the routed repair delays clock leaves whose
port registers arrive early. It has had `--only` sign-off runs of every
check but the timing audit, which a whole run makes in about 7 hours.

The top's static drop meets its 1.8% share on VDD_BT and is over it on VSS,
and on layout 15 also on VDD (1.84%), both in the north band. Run 08 drew
M8 and M9 as a mesh over the whole strip and moved the
bumps to three rows, which took the worst drop from 6.29% to 1.87% on VDD.
Run 13 traced the rest to rows that end at an SRAM 9.6 um from the nearest
M7 strap, to the tiles' current, which the sign-off solver draws on each
tile's centre line, and to the north band. Its grid (M7 pairs beside the
SRAMs and on the tile centre lines, drawn on the placed top before the
clock tree, and a VDD bump beside each SRAM) gives VDD 1.78%, VDD_BT 1.69%
and VSS 2.12% on layout 13. VSS stays over its share in the north band,
where VDD and VSS share three M8 straps and bumps of one rail stand 100 um
apart. Run 14 placed that drop in the band's M1 and M2 rails between M7
pairs 12 um apart: a second pair halfway between took VSS to 1.86 to 1.88%
in trials, but each build with added pairs moved the top's long south band
paths by up to 100 ps, and on layout 15 they left 829 router violations
(run 15), so the pairs wait until those paths hold margin and the band has
room for their vias.
`TOP_GRID=run08` builds the grid of layout 09 instead.

The tile keeps the tree builder's own clock tree. Hand-built trees (an
H-tree and a T trunk with delay-chain balancing) ended 4.8 ps worse in
setup and 3.7 ps worse in hold at the tile's sign-off (run record 12).

Open items are listed with their figures in `signoff/pending`. The run
records in `runs/` give the causes and fixes so far.
