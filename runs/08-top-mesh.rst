.. ============================================================================
.. 08-top-mesh.rst  Top M8 and M9 mesh, three bump rows, timing audit again
.. ============================================================================

=====================================================
Run 08: M8 and M9 mesh and three bump rows at the top
=====================================================

Run 07 left the top's static drop at VDD 6.29%, VDD_BT 4.13% and VSS 2.93%
against 1.8%. This run traced the drop to the supply metal above M7 and to
the bump plan, tried the changes in the sign-off's own solver on the routed
top, and built the change into the flow. The placements that the new grid
gave missed setup, so the final form draws M8 and M9 on the routed database
and keeps the placement and clock tree of run 07. The sign-off command's
timing audit was tried again with its version 1.6d.

1 Cause
=======

M7, M8 and M9 all have 0.401 ohm a square in the sign-off's extraction, so
the top metal is no better than M7, and each rail had only its own share of
two thin layers. In run 07 M9 had six straps on each bump column and none
between, so current went up and down the strip on M9 only under the
columns. The worst VDD cells were in the north band (8 um), fed from the
south row of bumps 75 um away through three 1.4 um M9 straps of each VDD
column. The sign-off solver draws a tile's whole current at the tile's
centre, on each of its ten M6 supply pins, so the worst VDD_BT figure is at
a tile centre that lies between two bumps 100 um apart.

2 Trials in the sign-off's solver
=================================

Each trial removed the supply wires of the routed top of run 07 (from the
sign-off's own layout export), built the trial grid with the grid builder,
and solved one rail with the layer and via resistances, instance powers and
feed-point sizes of the sign-off's IR run. With the routed grid of run 07
left in place the harness gave exactly the sign-off's figures (6.29%, 4.13%,
2.93%), and with that grid drawn again by the builder 6.29%, 4.13% and 2.91%.
A rebuilt grid lost the via stacks of the bottom VSS rail, so the harness
kept those of the routed top. The figures below are the worst drop of each
rail at peak.

=====  ===============================================================  ======  ======  ======
Trial  Change from run 07                                               VDD     VDD_BT  VSS
=====  ===============================================================  ======  ======  ======
base   none                                                             6.29%   4.13%   2.91%
F2     M9 straps over the whole strip, 1.4 um at 2.5 um                 3.22%   3.96%   n/a
B      three bump rows, middle row all VDD_BT                           3.34%   3.06%   n/a
N      three rows, alternating VDD_BT and VSS in the middle row, M8     1.73%   2.82%   1.94%
       and M9 straps 2.0 um at 3.0 um, no VDD on M8 over the tiles,
       M7 tile straps at 5.4 um, SRAM M6 straps at 5.4 um
T      as N with 1.9 um straps, VDD_BT bumps within 36 um of a tile     1.73%   2.11%   2.11%
       centre and VSS elsewhere in the middle row
T0     as T with the tile M7 and SRAM M6 straps of run 07               1.84%   2.80%   2.26%
Z      VDD_BT alone on every M8 and M9 strap over the tiles (a bound)   n/a     1.70%   n/a
=====  ===============================================================  ======  ======  ======

Trial Z shows that even with all the metal above the tiles VDD_BT stays
near 1.7%, because the tile's current is drawn at one line across the tile.
An M7 strap of each tile rail near the tile's centre (trial T against T0)
is worth 0.7% of VDD_BT.

3 Layouts
=========

The grid of trial T was first built into the floorplan. Every placement
made on it missed setup at the routed stage. The failing endpoints were
listed for 08a and 08c, and lay on long paths: from the repair map of
groups 5 to 7 to the register file at the centre and to their rmap ports
(08a), from the sequencer to the seed registers of groups 0 and 1, and from
a scan input to tile 7 (08c). The clock tree is about 550 ps deep, so 5% of derate alone costs
about 55 ps between its far branches. The trials were made in the working
tree and not committed.

======  ===============================================================  ===========  =====================
Layout  Change                                                           Setup (ps)   Router
======  ===============================================================  ===========  =====================
08a     grid of trial T at the floorplan                                 -13.7        0 DRC
08b     as 08a, tile M7 straps at 10.8 um with a pair at the centre      not routed   1 short (RCX-0577)
08c     as 08a, the tree builder's skew bounded to 30 ps                 -9.2         0 DRC
08e     as 08c, the routed repair given a higher worth of slack          -38.7        0 DRC
08g     grid of trial T0 at the floorplan                                -12.1        0 DRC
08h     as 08g, the tree builder's skew bounded to 30 ps                 -74.6        0 DRC
08      floorplan grid of run 07, M8 and M9 of trial T0 drawn on the     +19.7        0 DRC
        routed database
======  ===============================================================  ===========  =====================

Setup is the flow's figure after the routed ECO stage. The skew bound made
the tree balanced (84 ps of its 30 ps went to reserve, so no skew was spent
on purpose), and its misses fell in 08c and rose in 08h. The spread of these
results comes from the placements, which changed with every grid change
because the repair moves cells off the supply rails that sag most. None of
these settings was kept.

In layout 08 the floorplan keeps run 07's M8 and M9, and the placement, clock
tree and routed ECO of run 07 came out unchanged (the placed DEF's component
section and the final netlist are equal to run 07's). A new step at the end
of the routed ECO stage (``flow/top/grid_eco.tcl``) takes out every supply
shape on M8 and M9 and every via from M7 up, draws the mesh of trial T0 for
the bump plan with the grid builder, and takes out again the M7 straps and
vias that the builder draws beyond the floorplan's M7 straps, since signal
wires may lie there. The tile M7 and SRAM M6 changes of trial T were left
out, since both lie on signal routing layers.

* Bumps (``flow/top/bumps.tcl``): 21 columns and 3 rows on the 50 um grid,
  at 6.835, 56.835 and 106.835 um. The south and north rows alternate VDD
  (even columns, both ends of the strip) and VSS. In the middle row a column
  within 36 um of a tile's centre is VDD_BT, the others VSS. That gives 22
  VDD, 12 VDD_BT and 29 VSS bumps, where run 07 had 10, 10 and 22.
* M8: 1.9 um straps at a 3.0 um pitch, every other one VSS, the others VDD
  over the bands and VDD_BT over the tiles.
* M9: 1.9 um straps at a 3.0 um pitch over the whole strip, the five under
  each pad with the column's nets, VSS, VDD_BT, VSS and VDD in turn between.
* Feed points (``make top-sources``) are now read from the routed top, and
  points of an overhanging pad beyond the strap ends are left out.

4 Results
=========

Layout 08 is commit ``715c0b9``. Its routed top was judged with ``signoff run --only``, each
group with its own output folder. Each verdict line was ``SIGNOFF PARTIAL``,
the IR run's with ``ir`` open.

=================================================  ==========  ==================================================
Checks                                             Result      Figures
=================================================  ==========  ==================================================
slack, electrical, parasitics, corners             pass        setup +17.8 ps, hold +8.6 ps (run 07: +19.0,
                                                               +9.4), 63 slack items
drc, lvs                                           pass        drc 3 of 3 items, lvs 7 of 7
placement, macros, grid, routing, power            pass        antenna N/A (the kit has no antenna rules)
ir                                                 open        VDD 1.872% (13.1 mV at ``hold44924``, north
                                                               band), VDD_BT 2.538% (``u_tile_g0``), VSS
                                                               2.320% (``u_tile_g1``)
=================================================  ==========  ==================================================

::

    fail drop/VDD: 1.872 % (at most 1.8), 13.1 mV at hold44924 (364.365, 106.65)
    fail drop/VDD_BT: 2.538 % (at most 1.8), 17.8 mV at u_tile_g0 (71.658, 78.387)
    fail drop/VSS: 2.3196 % (at most 1.8), 16.2 mV at u_tile_g1 (203.418, 78.003)

The figures before and after are below.

=======  =========  =========  ==================
Rail     Run 07     Run 08     At 1.25x peak,
                               tile's share added
=======  =========  =========  ==================
VDD      6.29%      1.87%      2.34% (limit 3%)
VDD_BT   4.13%      2.54%      3.74%
VSS      2.93%      2.32%      3.51%
=======  =========  =========  ==================

The project's own checks on layout 08 gave the following.

* Port register skew (``make checks-port-skew``): worst 18.8 ps from the
  mean (``u_repair_map.g_group[1].word_q[24]``, SS), as in run 07.
* Clock pin slew (``make checks-clock-slew``): worst 47.2 ps at the typical
  corner (tile 42.3 ps), none over 60 ps.
* Clamps and domains, SLVT share and utilization (``make checks-clamps
  checks-slvt checks-utilization``): pass, 1,920 tile outputs each on one
  clamp gate, 0 of 733,154 supply pins on the wrong rail.
* Flat timing (``make check-flat-timing``): all six mode and corner runs
  pass, func setup +12.7 ps (slow) and hold +7.4 ps (fast) (run 07:
  +14.7 ps and +7.4 ps).

At 1.25 times peak with the tile's own drop added (``make checks-ir``),
VDD now meets the requirement's 3%, while every rail is still over the top's
1.8% share. The netlist is the same as run 07's, so the logic checks and the
simulations of the final netlists were not run again.

5 Timing audit
==============

The command's whole-run audit was tried again with version 1.6d (``--only
clocks`` on the routed top of run 07). It still searches from each port
alone, before and after the exceptions, and groups the bits of a bus only in
the early run. In about 100 s of its fact file it added about 124 port
searches, about 0.8 s each, which comes to about 6.2 hours for the audit.
The run was stopped. The four timing checks stay as ``tool:`` rows.

6 Not done
==========

* The M7 strap pair at each tile's centre (0.7% of VDD_BT in trial T)
  needs M7 over the tiles, which the routed top uses for signals. It was not
  drawn.
* Three further trials on the routed mesh changed the nets of the M9 straps
  between the columns (more VDD, or no VDD_BT). VDD moved between 1.84% and
  1.90% and VDD_BT between 2.53% and 2.70% in the harness, so the worst VDD
  cell in the north band is not held by the M9 share. These trials were not
  built.
* No rail meets the top's 1.8%. Trial Z puts the floor of VDD_BT near 1.7%
  with this metal stack and the solver's tile model.
* No whole run of the top was made.

The pictures ``pictures/top_run08_final.png`` (the whole strip) and
``pictures/top_run08_mesh_g0_g2.png`` (M8, M9 and their vias over groups 0
to 2) show layout 08.
