.. ============================================================================
.. 13-top-grid.rst  M7 straps and bump plan of the top for static drop
.. ============================================================================

===============================================
Run 13: the top's grid against the static drop
===============================================

Layout 09 (run record 09) dropped VDD 2.189%, VDD_BT 2.538% and VSS 2.303%
at sign-off, against the top's share of 1.8% on every rail. This run found
where the drop comes from, tried grid changes on the routed layout, and
built layout 13 with the changes that kept timing. The placement and clock
trunk design are those of runs 08 and 09.

1 Causes
========

The sign-off solver's currents (``ir/NET.current.csv``) and node voltages of
layout 09 give three causes.

* VDD: the two worst cells are leaf clock buffers at the ends of rows that
  stop at an SRAM's halo. Over an SRAM the top's M7 straps stop, and at
  group 2's east edge the nearest VDD strap was 9.6 um away along the
  0.018 um M1 and M2 rails (46 ohm a micron on M2). The SRAMs themselves,
  drawn at their centres, came next (group 2 at 1.87%), 44 um from the
  nearest VDD bump.
* VDD_BT and VSS at the tiles: the solver draws a tile's whole current on
  its centre line, at each of its M6 straps. The nearest top M7 straps were
  3.3 um (VDD_BT) and 2.1 um (VSS) away, so the current ran along the tile's
  0.288 um M6 straps first. With the solver's currents (1.85 mA on the
  worst such run) that run alone comes to about 8 mV of VDD_BT's 17.8 mV.
* VSS in the north band: the tiles' ground current rises through the north
  band's M8 straps to the north row's VSS bumps, which stand 100 um apart,
  so the band's own cells see that drop too. The peaks lie above the tile
  centres.

2 Trials
========

Each trial redrew the whole grid on the routed layout 09 (signal wires
ignored, by a script kept out of the repository) and ran ``signoff run
--only ir`` with power sources written for it. Redrawing the unchanged grid
so gave 2.203%, 2.600% and 2.313%, within 0.07 points of the real layout.

=====  ===============================================  =======  =======  =======
Trial  Change against layout 09                         VDD %    VDD_BT   VSS %
=====  ===============================================  =======  =======  =======
null   none                                             2.203    2.600    2.313
all    M7 pairs beside the SRAMs, 0.544 um M7 pair on   1.775    1.758    2.028
       each tile's centre line, a VDD bump nearest
       each SRAM
t2b    alternating M7 at 1/12 of the tile pitch, 1.088  2.123    1.496    2.027
       um tile pairs, north band M8 VSS, VDD, VSS
t3a    as all, 1.088 um tile pairs                      1.775    1.496    2.005
t3b    t3a, north band M8 VSS, VDD, VSS                 2.178    1.496    1.851
t3c    t3a, VDD_BT bumps only within 25 um              1.767    2.203    1.954
t4c    t3a, a second M8 command for the north band      1.832    1.480    1.981
       (see below), 1.088 um SRAM M7, more VSS among
       the M9 straps
t6a    t3a, two highest tile-row M8 straps VSS          1.775    1.587    1.852
t6b    t3a, three of them VSS                           1.775    1.694    1.826
t7c    t3a, four of them VSS                            1.775    1.883    1.801
t8b    as all, 0.8 um tile pairs, two highest tile-row  1.775    1.696    1.866
       M8 straps VSS
=====  ===============================================  =======  =======  =======

Turning tile-row M8 straps at both edges to VDD cut VDD_BT off from the
middle row's bumps (107% at tile g4). The kit allows M8 straps of at most
2.0 um, and the mesh already uses 1.9 um at a 3.0 um pitch; four narrower
straps for the north band, drawn by a second M8 command, were dropped by
the grid builder next to the first command's straps, as ``pdn.tcl`` warns. VDD and VSS
trade the north band's three M8 straps between them; the north band's VSS
drop does not go below about 1.8% without taking tile-row M8 from VDD_BT.

3 Timing
========

The M7 straps change the placement and the routing of the top's longest
paths, the seed broadcast from the sequencer to every group's port
registers and the SRAM reads into the allocator scan, which cross half the
strip. Each build below is the whole top flow from the committed netlist.

=====  ===================================================  ==========  ========  ==========
Build  Grid                                                 Setup (ps)  Hold      Failing
=====  ===================================================  ==========  ========  ==========
13a    placed on the final M7 straps, 1.088 um tile pairs   -37.6       +10.3     164
13b    placement of layout 09, M7 drawn again before the    -68.1       +10.9     337
       tree, 1.088 um tile pairs
13c    as 13b, 0.8 um tile pairs, two highest tile-row M8   +18.9       +9.8      0
       straps VSS
13d    as 13b, 0.64 um tile pairs                           -15.5       +8.6      not read
13     as 13b, 0.544 um tile pairs (layout 13)              +17.5       +10.0     0
=====  ===================================================  ==========  ========  ==========

Figures are the flow's after the routed repair, at the slow corner (hold at
the fast one). Placed on the final straps, nearly every cell of the top
moved, and the seed paths to groups 6 and 7 and the SRAM reads of groups 1
and 7 failed. With the placement kept, 1.088 um pairs over the tiles took M7
tracks that the paths between the bands use to cross the tile row, and
global routing left the seed paths 107 ps short. The routed slack does not
follow the pair width smoothly (13b to 13), so these paths are still the
top's risk whenever its routing changes.

Build 13c met timing and was judged at sign-off (setup +20.8 ps, hold
+9.6 ps; VDD 1.818%, VDD_BT 1.650%, VSS 1.962%), but its port registers
spread 31.1 ps against the 30 ps bound, and the DRC deck found 115 markers
of M7.W.2 on its tile pairs::

    FAIL  drc          3 of 4 items passed, 2087 s
            fail rule/M7.W.2: 115 of 'Max. horizontal width of M7 : 640nm' at (642.43, 79.75) ...

Upright M7 may be at most 0.64 um wide, and at that width (13d) the routed
repair ended 15.5 ps short. Layout 13 therefore uses 0.544 um pairs, the
width of run 08's straps, and leaves out the two VSS straps of trial t8b,
which cost VDD_BT 0.12 points at that width (trial t8a: 1.880%).

The picture ``pictures/top_run13_m7_g2.png`` shows M7 of layout 13 around
group 2 (x 270 to 400 um), drawn from its final DEF: the supply pairs at
11.978 um in the bands, one on each side of the SRAM, and the tile pairs at
10.8 um, one of them on the tile's centre line. Grey lines are signal
wires. ``pictures/top_run13_final.png`` is the whole strip.

Layout 13 keeps the placement of runs 08 and 09: the floorplan's grid keeps
run 08's M7 straps, and ``flow/top/grid_tree.tcl`` draws the grid again on
the placed top, before the clock tree, with the straps of
``flow/top/straps.tcl``. The routed ECO redraws M8 and M9 as before.

4 Layout 13
===========

Layout 13 was built from commit ``6d39e67`` (``TOP_GRID = final``, now the
default) and judged with ``signoff run --only`` and the project's own
checks.

::

    PASS  slack        63 of 63 items passed, 979 s
    figures: period_ns=0.66667 setup_slack_ns=0.024517 hold_slack_ns=0.009253
    OPEN  ir           2 of 3 items passed, 889 s
            fail drop/VSS: 2.1234 % (at most 1.8), 14.9 mV at hold72650 (341.199, 106.38)

The passing items of ``ir``, from its ``report.json``::

    drop/VDD     1.779 % (at most 1.8), 12.5 mV at clkbuf_0_clk_north_6_net (866.43, 106.11)
    drop/VDD_BT  1.6917 % (at most 1.8), 11.8 mV at u_tile_g6 (862.218, 78.387)

=============================  =====================  =====================
Check                          Layout 09              Layout 13
=============================  =====================  =====================
setup, sign-off                +25.5 ps               +24.5 ps
hold, sign-off                 +10.5 ps               +9.3 ps
static drop VDD                2.189%                 1.779% (pass)
static drop VDD_BT             2.538%                 1.692% (pass)
static drop VSS                2.303%                 2.123%
port register skew             28.6 ps                27.3 ps
clock pin slew                 56.3 ps                56.3 ps
flat timing, func              +9.5 ps, hold +7.4     +11.4 ps, hold +7.4
power                          258.3 mW               256.9 mW
placement, macros, grid,       pass                   pass
routing, lvs, structure,
equiv, gatesim, crossings
drc                            pass                   pass
power-off, four-state,         pass                   pass
equivalence, clamps, SLVT
share, utilization
scan shift                     3 chains over 1,600    3 chains over 1,600
=============================  =====================  =====================

VDD and VDD_BT now meet the top's share. VSS stays over it in the north
band, where VDD and VSS share three M8 straps, the bumps of one rail stand
100 um apart, and the tiles' ground current, drawn at their centres, rises
through the band. Its worst cell sits above tile g2's centre. The trials
that took VSS under 1.87% did so by taking tile-row M8 from VDD_BT, which
the 0.544 um tile pairs cannot spare.

Not done: no whole run of layout 13. The VDD margin (0.02 points) is thin
enough that a new placement or tree can undo it.
