# Weka-BTR

Weka-BTR is the bond test and repair engine for one quadrant of a stacked
processor's hybrid-bond field. Eight hardened tiles (`btr_tile`) compare the
captured bond data of their groups against a regenerated pattern, and the top
(`btr_top`) sequences the runs, keeps two fail maps per group in eight SRAMs,
allocates the spare rows and columns, drives the repair map and serves an
APB3 register file. It is built in ASAP7 for 1.5 GHz at the slow corner, with
the tiles on the switched rail VDD_BT.

![The routed strip of layout 20: eight tiles over the eight SRAMs, the north band along the top edge](runs/pictures/top_layout20_final.png)

*Layout 20, the whole strip (1,065.96 x 113.67 um), commit 7a5cb6c, run
record 20.*

The design is **not signed off**. The tile passes its whole sign-off
(`make signoff-tile`, SIGNOFF PASS with 27 checks, power taken over its
toggling passes). The top's layout 20 passes every check of the sign-off
command but the timing audit (`clocks`, `sdc`, `constrained`,
`exceptions`), which only a whole run makes. Its whole run (run 21) passed
every other check and was cut in the audit, which searches from each of the
13,877 ports alone: on the build machine it made 54 to 59 searches a minute,
so one mode needs 8.6 to 9.3 hours, beyond the configuration's time-out of
7 hours and beyond an 8-hour working session. Started again in run 22, it
made 49 to 51 searches a minute. The four checks stand as
`tool:` rows in `signoff/pending`, with the command's early run on the
routed top (passes `sdc`, `constrained` and `exceptions`) and the own port
register skew and clock pin slew checks in their place. The project's own
flat timing check of both levels passes on layout 20 in every mode and
corner, on sign-off's extraction and with the port budgets counted from the
top's own reference registers, as sign-off and the hand-off count them (run
record 22). The release run that would sign the design off is `make
signoff`, described below. The table gives each
target with the latest measured figure, the run that measured it and the
commit it ran on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed in a whole run with `--record`, repeated with the same figures | `make signoff-tile` on b74b571, 7c6ba17 and, with the new keys of the open items, run 21 |
| Sign-off, top | SIGNOFF PASS | layout 20: whole run cut in the timing audit (8.6 to 9.3 h a mode on the build machine), every other check passed; `sdc`, `constrained`, `exceptions` pass in the early run on the routed top; the four audit checks open as `tool:` rows | 21, c778d87 |
| Core clock, tile, slow corner setup | 666.667 ps, 20 ps uncertainty, 5% OCV | +17.3 ps at sign-off | `make signoff-tile` on b74b571 |
| Core clock, top, slow corner setup | as above | +10.1 ps at sign-off (+17.2 ps in the flow), worst over the three modes, at `scan_in[21]` | 20, 7a5cb6c |
| Hold, fast corner | 8 ps uncertainty | tile +7.2 ps, top +14.9 ps, at sign-off | `make signoff-tile` on b74b571; 20, 7a5cb6c |
| Flat timing across both levels, on sign-off's extraction | met in every mode and corner | met in 9 of 9 mode and corner runs: setup +11.1 ps (slow, `scan_in[28]`; capture inputs +12.0 ps), hold +7.1 ps (fast, inside the tiles; outputs +15.9 ps), port budgets from the top's reference registers | `make check-flat-timing` on layout 20 with the parasitics and written constraints of its sign-off runs, 20f3edf, run 22 |
| Top clock tree | balanced trunk along the south band, tile pins early by the tile's insertion, branches up the channels | built by script, as in run 18 | 20, 7a5cb6c |
| Port registers, top | within 30 ps of the mean clock arrival | 28.9 ps at SS, 29.9 ps at TT, 29.1 ps at FF | `make checks-port-skew` on layout 20, 7a5cb6c |
| Clock pin slew, typical | at most 60 ps | tile 42.3 ps, top 55.6 ps | `make checks-clock-slew` on layout 20, 7a5cb6c |
| Throughput, R = 48 | at most 224 cycles a run | 224 cycles (`FIGURE run_cycles`) | top bench, `--only bench,coverage,mutants` on 349bf6c |
| Stop-on-fail latency | at most 9 cycles | 7 cycles | top bench, `--only bench,coverage,mutants` on 349bf6c |
| Aborted-run tails, R = 48 and R = 16 | no `sof` and no map rows in the next run | runs `timeout,late_fail` and `restart,late_flush` pass at both | top bench and `make bench-rows` on 349bf6c |
| Rows per pass | 16 to 48, nearest 34,000 tile cells | 48 (tile 16,180 cells at first synthesis) | 01, 606375b |
| Tile utilization | 62% | 60.5% routed; the outline stays at the outline of RTL freeze (Weka-BTR Specification, section 9.2) | `make checks-utilization` on layout 20, 7a5cb6c |
| Channels | at most 12 um | 11.976 um | `make checks-utilization` on layout 20, 7a5cb6c |
| Top cells | at most 60,000 (the sign-off limit) | 58,462 synthesized | 20, 7a5cb6c |
| Static IR, tile | 0.6% at peak | 0.465% on the switched rail, 0.490% on VSS (18.6 mW over the toggling passes) | `make signoff-tile` on b74b571 |
| Static IR, top rails | 1.8% at peak | VDD 1.535%, VDD_BT 1.705%, VSS 1.772%, power over the first flush during an allocation (267.8 mW) | sign-off, 20, 7a5cb6c |
| Static IR, both levels | 3% at 1.25 times peak | VDD 1.918%, VDD_BT 2.712%, VSS 2.827% | `make checks-ir` on 20, 7a5cb6c |
| DRC, top | no class of marker beyond a stock block's | pass, 3 of 3 items, on 257 of 1,284 windows (84 minutes) | sign-off, 20, 7a5cb6c |
| LVS, top | clean | pass | sign-off, 20, 7a5cb6c |
| SLVT share | at most 35% | 0% at both levels | `make checks-slvt` on layout 20, 7a5cb6c |
| Coverage, top | 90% of lines and branches | 99.40% of lines, 99.32% of branches | `--only bench,coverage,mutants` on 349bf6c |
| Mutants, top | 26 of 30, control 14 of 20 | 28 of 30 and 19 of 20, with the reset synchronizer simulated as written; 3 survivors that change nothing at the ports at R = 48 | `--only bench,coverage,mutants`, 42efba1 |
| Scan chains | at most 1,600 flops | tile 1,417 to 1,419; top own chains 1,584 to 1,590, tile chains with their top segments at most 1,594 | 20, 7a5cb6c |

The RTL was frozen at commit 05cd9d3 (run record 06). The register stages of
run 17 changed it after freeze, with runs 14 and 15 as the reports that
called for them (commits a387396 and 564042d), and the change was reviewed
as Weka-BTR Design Review, section 5, records. The mend of the aborted-run
tails (run record 20) changed it again, with the failing runs
`timeout,late_fail` and `restart,late_flush` of the top bench as the
reason. A further change needs a reason from a report, a review finding or
a failing test.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's self-test, the benches, coverage and mutant checks of
both levels through the sign-off command, the top bench at R = 16 (`make
bench-rows`, which leaves out the three runs whose figures assume R = 48),
both levels through detailed
routing to GDS with their floorplan, early sign-off and equivalence checks,
flat timing across both levels, the port register skew check, and the layout
and netlist checks that need no sign-off report. Flat timing reads sign-off's
extraction of each level, which CI has the sign-off command write in a run of
its `parasitics` check, and for the top also the constraints that its
`slack` check writes out, which name the registers that the port budgets
count from. Steps run side by side where their inputs
allow. A clean checkout of 229ccc7 took 30 minutes for its 20 steps, with
the machine to itself. An own check whose miss stands in
`signoff/pending` passes as OPEN only while its misses lie within the figure
and the path classes that its row lists (Weka-BTR Layout Checks, section 6).
Each step prints one line and keeps its log in `build/ci/`, and a step whose
input step failed fails without running. `make tile-final` and `make
top-final` build single levels; results land in `build/`, which may be a link
to a cache folder.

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
| Top's whole sign-off run | the same for the top, with the tile's views, GDS and verdict | about 7 h 20 min: the audit ends by time-out on the build machine (run 21); 7 h when it ended in run 14 |
| Own checks, flat timing and equivalence | every call | 30 min |

A level counts as signed off only when its recorded run's verdict is
SIGNOFF PASS. `make signoff-tile` and `make signoff-top` fail otherwise and
print the checks that did not pass, so `make signoff` fails on an OPEN
verdict too.

The top's whole run needs the machine alone from the start of a session.
In run 14 the timing audit of each mode took 6.2 to 6.8 hours, within the
configuration's patience of 7 hours. On the build machine of run 21 it needs
8.6 to 9.3 hours, so the audit ends by time-out after 7 hours and the run,
with the `tool:` rows of the audit, gives SIGNOFF OPEN after about 7 h 20
min. A session ends without warning after 8 hours, so when a level had to
be built again, the top's run may not fit into the same session.

A whole run is recorded as done only once the sign-off command has ended
with a verdict (PASS, OPEN or FAIL). A run that was cut off, by the end of a
session or otherwise, is never taken as done. The next `make signoff` finds
the stages before it standing and starts the cut-off run again from its
beginning, so a release whose top run was cut is finished by calling `make
signoff` again at the start of the next session. `make -n signoff` lists the
stages that are due. It renews the content stamps and starts nothing.

Each level's verdict is printed with the time at which its run ended, also
by `make signoff-tile` and `make signoff-top`. A recorded verdict, PASS or
not, stands until an input changes. Note that a run of the sign-off command with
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
R = 48 with the register stages of run 17 and the mend of the aborted-run
tails of run 20, both benches, the tile through routing, GDS and a passing
whole sign-off at 1.5 GHz, and the top through routing and GDS at 1.5 GHz
with every check of the sign-off command passing in `--only` runs on layout
20, and the project's own checks passing on it, flat timing across both
levels among them.

The top's static drop is judged at each rail's peak. The sign-off run takes
the top's own power over the first flush of a run during the allocation of
the run before it, and each tile's power from its own run over its toggling
passes. At that window each channel needed a VDD strap near its west edge
besides the pair's at its east edge (run record 20). The north band has M7
pairs every 6 um, the tiles' M7 pairs and the SRAMs' M6 pairs stand at
5.4 um, and three of every five M8 straps over the tiles are VSS (run
record 18).

The flat timing check times both levels on sign-off's extraction and counts
the port budgets from the top's own reference register of each clock, the
one nearest the mean clock arrival at the top's registers with the tiles and
SRAMs left out, which sign-off's timing run writes out and the hand-off
constraints name (run record 22). A mean over the tiles' registers as well
chose a register behind a tile's clock gate, 22.1 ps later at the slow
corner, and that made the earlier flat misses of layout 20 (run
record 20, section 3.1).
The remaining strip-crossing control paths (the pass issue into the seed
registers among them) still move with the clock tree (run record 17).

Three mutants of the top survive, and each changes nothing at the ports at
R = 48. Two let `btr_run_stats.v` line 92 flag a pass's rows done early,
which is ANDed with the column counts' end that comes in the same cycle,
and the third changes `sum > 5` to `sum > 4` at line 191, where both give
the same total (runs on hand-mutated copies). The first of them at another
R is caught by `make bench-rows`. A fourth, at `btr_alloc_scan.v` line 193,
is caught by the case `spare_flags` of the maps run. The mutant check runs
the reset synchronizer as written, because the mutant build reads its
asynchronous set through a derived net as taking effect at the next clock
edge.

The top's clk tree is the designed trunk of run 09, and the tile keeps the
tree builder's own clock tree (run record 12). The sign-off command's
timing audit of the top searches from each of its 13,877 ports alone,
before and after the path exceptions, which took 6.2 to 6.8 hours for each
mode in run 14 and needs 8.6 to 9.3 hours on the build machine of run 21;
the three modes run side by side on one core each. The early run
(`make top-early`, in CI) judges `sdc`, `constrained` and `exceptions` on
the placed top, in 22 minutes in the CI run of 229ccc7, beside the other
steps.

Open items are listed with their figures in `signoff/pending`. The run
records in `runs/` give the causes and fixes so far.
