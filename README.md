# Weka-BTR

Weka-BTR is the bond test and repair engine for one quadrant of a stacked
processor's hybrid-bond field. Eight hardened tiles (`btr_tile`) compare the
captured bond data of their groups against a regenerated pattern, and the top
(`btr_top`) sequences the runs, keeps two fail maps per group in eight SRAMs,
allocates the spare rows and columns, drives the repair map and serves an
APB3 register file. It is built in ASAP7 for 1.5 GHz at the slow corner, with
the tiles on the switched rail VDD_BT.

![The routed strip of layout 16: eight tiles over the eight SRAMs, the north band along the top edge](runs/pictures/top_layout16_final.png)

*Layout 16, the whole strip (1,065.96 x 113.67 um), commit 6aeb574, run
records 17 and 18.*

The design is **not signed off**. The tile passes its whole sign-off (run
06a, repeated whole on 0d65c71 with the same figures). The top's layout 16
passes every layout, timing and netlist check of the sign-off command in
`--only` runs, all but the timing audit (`clocks`, `sdc`, `constrained`,
`exceptions`), which only a whole run makes and which takes about 7 hours of
the machine alone. Its last whole run, on layout 13, was SIGNOFF OPEN with
only `ir` open (run 14), and `ir` now passes. `signoff/pending` lists four
open items. Two are misses of the project's own checks on layout 16: the
flat timing check, on sign-off's extraction of both levels, misses setup at
the slow corner by 5.9 ps on capture inputs into tile g6's capture registers
and by 3.1 ps on scan inputs, and the port register skew check reads
33.6 ps at the fast corner and 30.6 ps at the typical corner against 30 ps. Two are the sign-off command's `coverage` and
`mutants` checks of the top, whose builds of the RTL fail the top bench on
cycle-exact checks that the plain bench passes.
The release run that would sign the design off is `make signoff`, described
below. The table gives each target with the latest measured
figure, the run that measured it and the commit it ran on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed in a whole run with `--record`, the figures of run 06a unchanged | `make signoff-tile` on 0d65c71; 06a, efdad53 |
| Sign-off, top | SIGNOFF PASS | layout 16, `--only` runs of every check but the timing audit: all pass; whole run of layout 13: SIGNOFF OPEN, `ir` open | 17 and 18, 6aeb574; 14, 4435c4d |
| Core clock, tile, slow corner setup | 666.667 ps, 20 ps uncertainty, 5% OCV | +17.3 ps at sign-off | 06a, efdad53 |
| Core clock, top, slow corner setup | as above | +12.1 ps at sign-off (+14.0 ps in the flow), worst over the three modes | 17, 6aeb574 |
| Hold, fast corner | 8 ps uncertainty | tile +7.2 ps, top +12.9 ps, at sign-off | 06a, efdad53; 17, 6aeb574 |
| Flat timing across both levels, on sign-off's extraction | met in every mode and corner | func setup -5.9 ps (slow) at `cap_data[9794]` into tile g6's capture register, -2.9 and -1.9 ps at two more capture inputs of g6, -3.1 and -0.4 ps on scan inputs to their first scan flop, open in `signoff/pending`; hold +6.6 ps (fast); 7 of 9 mode and corner runs pass (-2.1 ps on the flow's extraction) | `make check-flat-timing` on layout 16 with CI's parasitics runs, fec3652 |
| Top clock tree | balanced trunk along the south band, tile pins early by the tile's insertion, branches up the channels | built by script, 148 balance cells on 45 points, latency 628.7 to 677.6 ps at the slow corner | 18, 6aeb574 |
| Port registers, top | within 30 ps of the mean clock arrival | 28.9 ps at SS; 30.6 ps at TT (2 registers over 30 ps) and 33.6 ps at FF (34 registers), open in `signoff/pending` | `make checks-port-skew` on layout 16, 96db90e |
| Clock pin slew, typical | at most 60 ps | tile 42.3 ps, top 54.8 ps | `make checks-clock-slew` on layout 16, 6aeb574 |
| Throughput, R = 48 | at most 224 cycles a run | 224 cycles (`FIGURE run_cycles`), with the register stages of the long paths | top bench in CI (`top-function`), 67ea6f0 |
| Stop-on-fail latency | at most 9 cycles | 7 cycles | top bench in CI (`top-function`), 67ea6f0 |
| Rows per pass | 16 to 48, nearest 34,000 tile cells | 48 (tile 16,180 cells at first synthesis) | 01, 606375b |
| Tile utilization | 62% | 60.5% routed; the outline stays at the outline of RTL freeze (Weka-BTR Specification, section 9.2) | `make checks-utilization` on layout 16, 6aeb574 |
| Channels | at most 12 um | 11.976 um | `make checks-utilization` on layout 16, 6aeb574 |
| Top cells | at most 60,000 (the sign-off limit) | 57,252 synthesized | synthesis of a387396 |
| Static IR, tile | 0.6% at peak | 0.487% (18.4 mW, worst pattern) | 06a, efdad53 |
| Static IR, top rails | 1.8% at peak | VDD 1.792%, VDD_BT 1.686%, VSS 1.736% | sign-off, 18, 6aeb574 |
| Static IR, both levels | 3% at 1.25 times peak | VDD 2.240%, VDD_BT 2.674%, VSS 2.779% | `make checks-ir` on 18, 6aeb574 |
| DRC, top | no class of marker beyond a stock block's | pass, 3 of 3 items (74 minutes) | sign-off, 18, 6aeb574 |
| LVS, top | clean | pass | sign-off, 18, 6aeb574 |
| SLVT share | at most 35% | 0% at both levels | `make checks-slvt` on layout 16, 6aeb574 |
| Mutants, top | 26 of 30, control 14 of 20 | not judged on the staged RTL: with no mutant on, the bench fails in the RTL as the mutant tool reads it, and coverage fails in its own build (both open in `signoff/pending`); 27 of 30 and 19 of 20 on the frozen RTL | CI `top-function` on 67ea6f0; on 78a74ba (record 04) |
| Scan chains | at most 1,600 flops | tile 1,417 to 1,419; top own chains 1,588 to 1,593, tile chains with their top segments 1,584 to 1,600 | 02c; 18, 6aeb574 |

The RTL was frozen at commit 05cd9d3 (run record 06). The register stages of
run 17 changed it after freeze, with runs 14 and 15 as the reports that
called for them (commits a387396 and 564042d), and the change was reviewed
as Weka-BTR Design Review, section 5, records. A further change needs a
reason from a report, a review finding or a failing test.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's self-test, the benches, coverage and mutant checks of
both levels through the sign-off command, both levels through detailed
routing to GDS with their floorplan, early sign-off and equivalence checks,
flat timing across both levels, the port register skew check, and the layout
and netlist checks that need no sign-off report. Flat timing reads sign-off's
extraction of each level, which CI has the sign-off command write in a run of
its `parasitics` check alone. Steps run side by side where their inputs
allow. A clean checkout took about 20 minutes before the parasitics runs and
the port register skew check were added. On layout 16 the top's parasitics
run took 16 minutes on 4 cores and the port register skew check 10 minutes,
each timed apart, and both start when the top's layout is done. A whole CI
run with them has not been timed yet. An own check whose miss stands in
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
R = 48 with the register stages of run 17, both benches, the tile through
routing, GDS and a passing whole sign-off at 1.5 GHz, and the top through
routing and GDS at 1.5 GHz with every check of the sign-off command passing
in `--only` runs on layout 16, and the project's own checks passing on it
but for the flat timing and port register skew misses listed in
`signoff/pending`. The remaining strip-crossing control paths (the pass
issue into the seed registers among them) still move with the clock tree:
a rebuild with the balance chains 1 um apart missed setup by 23.7 ps on the
pass number into group 6's seed registers (run record 17).

The top's timing no longer hangs on its longest paths. Each half of the
strip has relays for the seed, the map reads and the repair map reads, and
each group store a third scan return register, so no register path crosses
the strip in one cycle any more but the control and reset paths listed in
Weka-BTR Specification, section 9.1. The four path classes that decided
runs 13 to 15 keep 26 ps or more after routing on layout 16 (run record
17). The flow's routed repair aims at 20 ps of setup and 13 ps of hold,
the largest optimism of its extraction against sign-off's found on three
layouts (run record 16).

The top's static drop is within its share on every rail (run record 18):
the north band has M7 pairs every 6 um, the tiles' M7 pairs and the SRAMs'
M6 pairs stand at 5.4 um, where the sign-off solver draws each macro's
current at its centre, three of every five M8 straps over the tiles are
VSS, and the clock balance chains are spread over four lanes.

The top's clk tree is the designed trunk of run 09, and the tile keeps the
tree builder's own clock tree (run record 12). The sign-off command's
timing audit of the top searches from each of its 13,877 ports alone,
before and after the path exceptions, which takes 6.2 to 6.8 hours for each
mode; the three modes run side by side on one core each. The early run
(`make top-early`, in CI) judges `sdc`, `constrained` and `exceptions` on
the placed top in about 11 minutes.

Open items are listed with their figures in `signoff/pending`. The run
records in `runs/` give the causes and fixes so far.
