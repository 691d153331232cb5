.. ============================================================================
.. 19-flat-capture.rst  Flat capture misses into tile g6, layout 16
.. ============================================================================

=================================================
Run 19: flat capture misses into tile g6
=================================================

The flat timing check now times both levels on sign-off's extraction. On
layout 16 (commit 6aeb574) and the tile of run 06a it misses setup at the
slow corner in ``func`` on three capture inputs into the capture registers of
tile g6, by 5.9 ps at ``cap_data[9794]``, 2.9 ps at ``cap_data[9792]`` and
1.9 ps at ``cap_data[10104]``. On the flow's extraction the same paths read
+1.8 to +2.2 ps. The sign-off command meets them at both levels, +13.7 ps at
the top with the tile's timing view, and +127.4 ps at the tile with its own
constraints and extraction.
Run 19 splits the worst path between the levels, finds where the flat view
loses against each block-level run, and proposes a change of the top's
routed repair. No layout was built. The sessions were made by scratch
scripts outside the repository, which are not committed. The flat session
and the top's session repeated the check's and the top sign-off run's slack
of the path to 0.01 ps. The tile's session read the constraints and the
extraction of the tile's sign-off run.

1 Path
======

The worst path is listed below stage by stage at the slow corner, falling,
as the flat check times it. Times are in ps. The input delay of 240 ps counts
from the reference pin that the port budgets chose in the flat design.

========================================  ===========  ========  =======  =======
Stage                                     Cell         Delay     Slew     Arrival
========================================  ===========  ========  =======  =======
reference ``u_tile_g4/...state[22]/CLK``                                  652.6
input delay and port                                   242.8     11.8     895.4
``hold32224``                             HB4xp67      101.5     30.7     997.0
``input12835``                            BUFx2        38.4      15.1     1035.5
``hold70270``                             HB1xp67      48.3      46.8     1084.1
wire to ``u_tile_g6/input880``                         1.5       47.0     1085.6
``u_tile_g6/input880``                    HB1xp67      44.0      18.2     1129.7
``u_tile_g6/_27807_``                      AND2x2       31.7      13.6     1161.5
``u_tile_g6/hold4525``                    HB1xp67      31.4      15.4     1193.0
========================================  ===========  ========  =======  =======

The capture register is clocked at 1226.3 ps, 559.7 ps after the second
edge, and with 20.0 ps of uncertainty and a setup time of 19.3 ps the slack
is -5.9 ps. The top's part, from the port to the tile pin, takes 193.0 ps,
of which 149.8 ps are the two hold cells. The tile's part takes 107.4 ps.
``hold32224`` was added by the repair of the clock tree stage and
``hold70270`` by the routed repair. The other two misses have the same
form, each with an HB4xp67 of the tree stage (``hold32208``,
``hold32317``) and an HB1xp67 of the routed repair.

2 Against the block-level runs
==============================

The top's sign-off run times the path from the port to the tile pin and
holds it to the setup arc of the tile's slow view at the pin, 67.1 ps after
the tile's clock pin. Its port budgets count from
``u_group_g3.u_alloc.word[39]``, whose late arrival is 637.5 ps. The flat
view takes the mean over the tiles' registers as well (605.4 ps against
592.7 ps for the top's own registers, midway between early and late), and
its reference ``u_tile_g4/u_pattern_gen.g_band[2].state[22]`` arrives late at
652.6 ps. The difference of 19.6 ps between the two is split below.

=============================================================  ==========
Part                                                           Flat loses
=============================================================  ==========
later reference for the input delay (652.6 against 637.5 ps)   15.15 ps
crossing net, with the tile's wire and pin load joined         2.39 ps
capture clock at the tile's clock pin                          -0.48 ps
tile's part against the setup arc of its view                  2.57 ps
total, +13.68 ps against -5.94 ps                              19.62 ps
=============================================================  ==========

The tile's own run assumes that capture data reaches its pins 340 ps after
its mean clock arrival, 240 ps outside the top and 100 ps in it, and meets
``cap_data[2]`` with 127.4 ps to spare. The flat path differs from it as
listed below.

==================================================================  ==========
Part                                                                Flat loses
==================================================================  ==========
data at the tile pin later than the tile's budget and port driver   81.1 ps
(the top's part takes 193.0 ps against 100 ps)
tile's part, falling with 47 ps input slew against rising with 24   12.3 ps
setup time of the falling edge                                      -12.5 ps
capture clock, early derate on the top's 368 ps to the tile pin     52.4 ps
total, +127.4 ps against -5.9 ps                                    133.3 ps
==================================================================  ==========

The clock term is on-chip variation on the top's tree. The input delay's
reference pin is no clock path to the timer, so no reconvergence credit is
taken between it and the capture clock, in the flat view as in the top's
sign-off run. The tile's run sees only 3.6 ps of it at its clock port.

The capture inputs of the other tiles miss nothing. Their worst setup slacks
in the flat view are listed below with the top's cells on that path.

======  =============  ============================================
Tile    Worst setup    Top's cells on the worst path
======  =============  ============================================
g0      +33.0 ps       three HB1xp67
g1      +6.9 ps        HB1xp67, HB3xp67, HB1xp67
g2      +5.0 ps        HB1xp67, HB1xp67, HB2xp67, HB1xp67
g3      +3.3 ps        HB1xp67, HB1xp67, HB2xp67, HB1xp67
g4      +6.2 ps        HB1xp67, HB2xp67, HB1xp67
g5      +10.0 ps       HB1xp67, HB2xp67, HB1xp67
g6      -5.9 ps        HB4xp67, BUFx2, HB1xp67
g7      +16.6 ps       three HB1xp67
======  =============  ============================================

The tile clock pins of g6 arrive within the spread of the others (368.5 ps
early at the slow corner, against 352.9 to 392.9 ps). What sets g6 apart is
the hold cell. Of the 13,128 capture paths, 705 pass an HB4xp67 in the top,
525 of them into tile g6, 124 into g1 and 56 into g2. Why g6's inputs got
the larger cell was not traced.

3 Hold
======

The hold cells leave more hold than the repair aims at. In the flat view on
sign-off's extraction, every capture path with less than 20 ps of setup at
the slow corner keeps at least 33.0 ps of hold at the fast corner, and the three misses keep
58.1, 56.7 and 50.8 ps in the flat view (53.0, 52.7 and 46.8 ps in the top's
sign-off run). The routed repair aims at 13 ps (``ROUTED_HOLD_MARGIN``),
which covers the flow's largest hold optimism against sign-off, 12.8 ps
(run record 16). The repairs only add cells, so the tree stage's HB4xp67
stays when the routed repair adds an HB1xp67 behind it.

4 Proposed fix
==============

The routed repair (``flow/top/route_eco.tcl``) should, after its last round,
step down the hold cells on capture inputs. Every HB cell whose fan-in
starts at a ``cap_*`` port is replaced by HB1xp67 (``replace_cell``) where
the hold slack at its output at the fast corner (``slack_min``) is at least
``ROUTED_HOLD_MARGIN`` plus 32 ps, and the routed top is timed again before
the setup round. The 32 ps is the cost of that step seen below. The
``ROUTED_HOLD_MARGIN`` stays as the floor, so the flow's hold optimism stays
covered.

The change was tried on the final netlist of layout 16 in timing sessions,
with sign-off's parasitics left as they were. The 84 HB4xp67 cells on capture
paths with at least 45 ps of hold at their output at the fast corner were
replaced by HB1xp67. The figures are listed below.

===========================================  ============  ============
Figure                                       Before        After
===========================================  ============  ============
flat, capture paths, setup at slow           -5.9 ps       +3.3 ps
flat, capture paths, hold at fast            +16.5 ps      +13.8 ps
flat, func setup at slow, all paths          -5.9 ps       -3.1 ps
top with tile views, capture setup at slow   +13.7 ps      +18.6 ps
top with tile views, hold at fast            +13.0 ps      +10.5 ps
``cap_data[9794]`` alone, flat setup         -5.9 ps       +63.2 ps
``cap_data[9794]`` alone, flat hold          +58.1 ps      +27.6 ps
===========================================  ============  ============

The capture misses close, and the worst capture setup then lies in tile g3.
The remaining flat miss at the slow corner is ``scan_in[34]`` (-3.1 ps), which
the change does not touch. The top's hold at the fast corner with the tile
views falls to +10.5 ps at ``cap_data[10207]``, below the 13 ps that the
routed repair keeps, because the cells were chosen on the flat view. In the
flow the selection is made on the routed top with the tile views and the
flow's own extraction, which keeps that floor.

5 Not checked
=============

The change was not built. The cells were replaced in timing sessions without
placement or routing, and their smaller pin load and footprint were not
extracted again. The selection used sign-off's extraction of the flat
design, not the flow's extraction that the routed repair reads. The
scan input misses (``scan_in[34]`` and ``scan_in[2]``) were not analysed.
The later reference of the flat view, 15.2 ps of the loss against the top's
run, comes from the check's choice of mean and is not changed here.
