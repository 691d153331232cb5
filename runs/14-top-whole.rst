.. ============================================================================
.. 14-top-whole.rst  Whole sign-off run of the top on layout 13
.. ============================================================================

=======================================
Run 14: whole sign-off run of layout 13
=======================================

The top was run whole through the sign-off command (``signoff run
signoff/btr_top.toml --record -j 10``) in every mode of its configuration
(``func``, ``tiles_off``, ``shift``) at the slow, typical and fast corners. It
judged layout 13 (run record 13), built again from the committed flow with the
default ``TOP_GRID = final``; its DEF equals that of run 13 byte for byte. The
configuration and benches are those of commit ``4435c4d``, which takes the
four ``tool:`` rows of the timing audit out of ``signoff/pending`` so that the
audit's own result stands. The run started at 20:03 with the machine idle.
Once its other checks had ended, lighter work shared the idle cores:
static drop trials on two cores each, five builds of the top on eight threads
and one early run (sections 3 and 4). The tile's whole run of run 06a (PASS)
stands for the tile: its report's input hashes equal the current tile's DEF,
GDS, netlist, RTL and bench.

1 Results
=========

The run ended at 03:00 after 6 h 58 min with the verdict SIGNOFF OPEN:
every check passed or had nothing to judge, except ``ir``, whose VSS item
is the open row of ``signoff/pending``. The timing audit ended in every mode
and ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` pass, so their
``tool:`` rows are closed. The lines below are those that it printed,
notes left out.

::

    PASS  lock, size, structure, placement, design, equiv, crossings, grid,
          bench, coverage, macros, power, lvs, parasitics, electrical,
          slack (63 of 63), corners, rtl, gatesim, routing, drc, mutants
    OPEN  ir           2 of 3 items passed, 771 s
            fail drop/VSS: 2.1234 % (at most 1.8), 14.9 mV at hold72650 (341.199, 106.38)
    PASS  exceptions   3 of 3 items passed, 25023 s
    PASS  clocks       24 of 24 items passed, 25024 s
    PASS  constrained  26 of 26 items passed, 25025 s
    PASS  sdc          30 of 30 items passed, 25047 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   frozen, rebuilt, antenna, faults, record
    SIGNOFF OPEN btr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its figures (``report.json``, also written to ``runs/signoff.csv``) equal
those of the ``--only`` runs of run 13: setup +24.5 ps, hold +9.3 ps,
256.85 mW, VDD 1.779%, VDD_BT 1.692% and VSS 2.123%. The layout is shown in
``pictures/top_run13_final.png`` (run record 13).

2 The timing audit
==================

The audits of ``func``, ``tiles_off`` and ``shift`` at the slow corner
started at 20:12, side by side, one core each. Each makes 13,864 searches,
one from each port, before the exceptions are applied and as many after.
The counts below were read from their ``audit.tsv`` files during the run.
The searches after the exceptions run about a fifth slower than those
before them.

=========  ===================  ===================  ============
Mode       Before (per minute)  After (per minute)   Audit end
=========  ===================  ===================  ============
func       74                   63                   02:48 (6 h 36 min)
tiles_off  70                   61                   03:00 (6 h 48 min)
shift      74                   68                   02:22 (6 h 10 min)
=========  ===================  ===================  ============

The slowest audit ended 12 minutes inside the patience of 7 hours, so a
whole run of the top needs the machine to itself from the start of a
working session, and ends about 7 hours later.

3 The north band's VSS drop
===========================

While the audit ran, the VSS drop of layout 13 was traced further with static
drop trials, each judged by ``signoff run --only ir`` on two cores. The VSS
map of the whole run's ``ir`` check (``ir/VSS.voltage.csv``) peaks in the
north band midway between VSS bumps, at 2.0 to 2.1% above tiles g1 and g2 and
1.9% above g5, and falls to 0.7 to 1.1% at each VSS bump. The tiles' own
nodes, which the solver puts at their centres, come next at 1.4 to 1.9%.

Three trials kept every signal wire and cell of layout 13 and changed only
the grid on the routed database: the bump plan and M8 and M9 (with
``flow/top/grid_eco.tcl``), or added M7 by script. The others redrew the
whole grid on the routed database with signal wires ignored, by a script
kept out of the repository; its control (redraw of layout 13's own grid)
came within 0.07 points of the real layout.

=====  ==================================================  =======  =======  =======
Trial  Change against layout 13                            VDD %    VDD_BT   VSS %
=====  ==================================================  =======  =======  =======
none   layout 13 (whole run)                               1.779    1.692    2.123
n1     north row bumps of columns 6 and 7, 14 and 15       2.180    1.691    2.020
       swapped (a VSS bump above tiles g2 and g5)
e1     north band VSS M7 straps taken down over the tile   pass     pass     2.115
       edge to the next VSS M8 strap, where free
f0     control: layout 13's grid redrawn                   1.775    1.758    2.103
d1     a second top M7 pair halfway between the pairs      1.759    1.758    1.862
d2     d1, and middle row column 16 VSS                    1.759    2.490    1.795
d4     d1 in the north band and the channels only          1.771    1.758    1.882
=====  ==================================================  =======  =======  =======

Swapping bumps only moves the peak: each rail's north bumps stand 100 um
apart, and the band's own current needs one of each rail within about
35 um. A wider M8 path (e1) changed nothing, so the drop does not lie in
M8. It lies in the M1 and M2 rails between the M7 pairs, which stand 12 um
apart: the band's capture buffers and hold delay cells draw the densest
current of the top, and their rails run up to 6 um to the nearest pair.
Pairs at half that pitch (d1, d4) took the band's peak from 2.1% to under
1.5%, and VSS's worst cell became tile g6's centre at 1.86 to 1.88%, where
the solver draws the tile's current 70 to 80 um from the nearest VSS bump of
the middle row. Giving VSS one of tile g6's two middle-row bumps (d2) took
VSS under 1.8% but VDD_BT to 2.49%.

4 Builds with more north band pairs
===================================

The added pairs were built into the flow in a clone of the repository and
the top was built again from synthesis, with the placement of layout 13.
Figures are the flow's after the routed repair, at the slow corner (hold at
the fast one).

=====  ==================================================  ==========  ========
Build  Added M7 pairs                                      Setup (ps)  Hold
=====  ==================================================  ==========  ========
13     none (layout 13)                                    +17.5       +10.0
14a    everywhere (as d1)                                  -41.1       +6.9
14b    north band, channels above the tile row             +6.1        +9.4
14c    north band and channels (as d4)                     -126.8      +9.6
14d    north band only, each pair copied with its via      -84.7       +10.8
       stack half a pitch east
=====  ==================================================  ==========  ========

Build 14b met timing but the same cut in the trial grid left a channel's
VSS rails without a strap: drawn with the added pairs, the channels lose the
grid builder's own channel strap. Build 14d failed on the read of group 6's
SRAM data into the register file's ``MAP_DATA`` register::

    Startpoint: u_group_g6.u_map.read_data_2[18]$_DFFE_PP_
    Endpoint: u_regfile.map_data_q[18]$_DFFE_PP_
                                    -84.68   slack (VIOLATED)

The added M7 straps lie in the north band, far from that path. As in runs
09 and 13, the top's long south band paths (the seed broadcast, the SRAM
reads into the allocator and the register file, the repair map into the
register file) move by tens of picoseconds, here up to 100, with any change
of the routing, so no grid change could be kept. The north band's pairs
stay as they are, and layout 13 stays the default. The added pairs need
those paths to hold margin first, which takes a pipeline stage on each, an
RTL change after freeze for which these builds are the report.
