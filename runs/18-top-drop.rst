.. ============================================================================
.. 18-top-drop.rst  Static drop of the top on every rail, layout 16
.. ============================================================================

==================================================
Run 18: the top's static drop on every rail
==================================================

Layout 15 dropped VDD 1.835% and VSS 2.184% at sign-off, against the top's
share of 1.8%, and the project's check read VSS 3.34% at 1.25 times peak
against 3%. Runs 13 to 15 placed the worst drop in the north band, and the
half-pitch M7 pairs that cured it there could not be kept, because they
left 829 router violations (build 15f) and moved the long paths by tens of
picoseconds. With the register stages of run 17 the long paths hold their
margin, and this run takes the drop down on every rail.

1 Trials
========

Each trial redrew the grid above the cells on layout 15's routed database,
without regard to signal wires, fed it from the bump plan and ran
``signoff run --only ir``. The first trial redrew the grid of layout 15
itself; its figures differ from the layout's by up to 0.1 points, because
the trial's script draws the M7 straps by its own rule. The table gives the
worst drop in percent of each rail over the north band (N), the tile row
(T, which holds each tile's centre) and the south band (S).

=====  ================================================  =====  =====  =====  =====  =====  =====  ======
Trial  Change against the trial named                    VSS N  VSS T  VSS S  VDD N  VDD T  VDD S  VDD_BT
=====  ================================================  =====  =====  =====  =====  =====  =====  ======
base   layout 15 as built                                2.18   1.88   1.93   1.84   1.20   1.76   1.69
f0     layout 15's grid redrawn by the trial script      2.18   1.89   1.83   1.65   1.21   1.78   1.76
t12    f0, SRAM M6 pairs and tile M7 pairs at 5.4 um     2.15   1.81   1.80   1.66   1.23   1.47   1.61
t3     t12, and half-pitch M7 pairs in the north band    1.55   1.80   1.89   1.13   0.73   1.44   1.61
t4     t3, south bump row VSS nearest each SRAM          1.55   1.82   1.85   1.13   1.59   2.45   1.98
t5     t4, one VDD_BT bump a tile in the middle row      1.46   1.75   1.55   1.12   1.59   2.45   2.21
t6     t3, north bump row VSS nearest each tile          1.49   1.79   1.87   1.99   1.05   1.68   1.61
t7     t6, three of four M8 straps over the tiles VSS    1.36   1.55   1.73   1.99   1.05   1.68   151
t8     t3, two of three M8 straps over the tiles VSS     1.35   1.57   1.75   1.13   0.73   1.44   3.30
t9     t3, three of five M8 straps over the tiles VSS    1.51   1.74   1.86   1.13   0.73   1.44   1.73
=====  ================================================  =====  =====  =====  =====  =====  =====  ======

The sign-off solver draws each SRAM's and each tile's whole current at its
centre, so their drop is set by the metal within a few microns of that
point. At an SRAM's centre VDD had an M6 strap within 1 um but VSS none
nearer than 4.3 um, and M6 pairs at 5.4 um (t12) took VSS over the SRAMs
from up to 1.93% to 1.80% and VDD to 1.47%. Tile M7 pairs at 5.4 um took
VDD_BT at the tile centres down by 0.15 to 0.2 points. The north band
pairs (t3) cured the band as in run 14: VSS from 2.18% to 1.55% and VDD
from 1.84% to 1.13%.

Moving bumps only moved the peak. VSS on the south column nearest each
SRAM (t4) sent VDD at SRAM g7 to 2.45%, one VDD_BT bump a tile (t5) sent
VDD_BT to 2.21%, and VSS on the north column nearest each tile (t6) left
the band's VDD 100 um from a bump at tiles g2 and g5 (1.99%). The bump plan
therefore stays as it is. The tile centres' VSS depends on the M8 share
over the tiles instead, where VSS carries both the tiles' current and the
top's. Taking VDD_BT's share to a quarter (t7) left tiles without a
VDD_BT feed, a third (t8) took VDD_BT to 3.3%, and two fifths (t9) gave
VSS 1.74% and VDD_BT 1.73% at the tile centres.

After t3 the worst VSS node lay in the south band below tile g6, at
``clk_balance_7832841`` (865.3, 48.06): nine BUFx4f of the clock balance
chains stood side by side there, 37.5 uW in 20 by 10 um.

2 Builds
========

Layout 16 takes t3 and t9 with the register stages of run 17 (run 18 in
the run table, its first build 18a). In the first build (16e) the balance chain cells stood 2 um apart, and the worst
VSS node moved to the chains under tile g3, where fifteen buffers of four
points still lay within 8 um. The chains of the points under one tile now
take one of four lanes two rows apart and keep two free sites on either
side. The north band pairs are copied from just above the tile's VSS
straps where those end in the band, so that 18 straps and not 88 are left
out. Figures are sign-off's ``ir`` check, at peak.

========  ===============================================  =======  =======  =======  ==========
Layout    Grid                                             VDD      VDD_BT   VSS      VSS worst
========  ===============================================  =======  =======  =======  ==========
15        run 15                                           1.835    1.692    2.184    north band
16e       t3, balance cells 2 um apart                     1.63     1.58     1.884    south band,
                                                                                      tile g3
16        t3, t9, balance lanes, band pairs clipped        1.792    1.686    1.736    tile g6
========  ===============================================  =======  =======  =======  ==========

The drop of each tile's centre on layout 16, in percent at peak, is listed
below with the distance from its centre to the nearest pad centre of each
rail.

====  =======  ===========  ======  ===========
Tile  VDD_BT   Bump, um     VSS     Bump, um
====  =======  ===========  ======  ===========
g0    1.561    24.7         1.250   30.2
g1    1.686    30.0         1.658   34.7
g2    1.161    22.1         1.667   52.6
g3    1.454    27.2         1.478   32.3
g4    1.575    27.0         1.393   32.1
g5    1.143    22.1         1.630   52.3
g6    1.677    30.2         1.736   34.9
g7    1.536    24.6         1.233   30.1
====  =======  ===========  ======  ===========

The project's check of the drop at 1.25 times peak, with the tile's own
share, now passes::

      rail     tile peak   top peak    sum at peak   sum at 1.25x
      VDD_BT     0.454 %    1.686 %        2.139 %        2.674 %
      VDD        0.000 %    1.792 %        1.792 %        2.240 %
      VSS        0.487 %    1.736 %        2.223 %        2.779 %
    ir_per_rail: PASS tile at most 0.6 %, top at most 1.8 % at peak, sum at most 3.0 % at 1.25x peak

The band's current was also traced to its cells. Of the 32.7 mW that
sign-off's power gives the north band on layout 15, 16.0 mW are the
capture bits' BUFx2, which drive the tile pins, and 13.6 mW the 24,000
delay cells of the capture inputs' hold repair, about 1.8 a bit. At the
fast corner the flow reads 25 to 35 ps of hold slack on most capture bits
against a margin of 10, because the repairs of the global route and routed
stages padded them on their own estimates, and sign-off reads 7.7 ps less
than the flow (run record 16). A trial that moved the tile clock pins early
in the placement stage's hold repair changed nothing, since that stage adds
only 25 cells. With the band pairs the band no longer decides the drop, so
the delay cells stay as the repairs leave them.

3 Not checked
=============

The trials ignore signal wires and were judged only by the ``ir`` check.
VDD at 1.792% keeps 0.008 points to the share, in the channel above tile
g2. The per-tile distances were computed from the bump plan of
``flow/top/bumps.tcl`` by a script outside the repository.
