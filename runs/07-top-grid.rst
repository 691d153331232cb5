.. ============================================================================
.. 07-top-grid.rst  Top power grid, bump plan and the timing audit
.. ============================================================================

===========================================
Run 07: top power grid and bump plan
===========================================

Run 06 left the top's static IR drop far over its limit and 48,000 DRC
markers in the grid's via stacks. This run found the cause in the grid,
rebuilt the grid and the bump plan, and took the top again from placement
to GDS with ``make top-final`` on 8 threads (commit ``666e48f``). The
changed checks were judged again with ``signoff run --only``, each group with
its own output folder. The section on the timing audit records why the
top's ``clocks``, ``sdc``, ``exceptions`` and ``constrained`` checks are
judged by other means.

1 Cause
=======

The sign-off run ``--only ir`` on the routed top of run 05b read VDD 38.5%,
VDD_BT 17.1% and VSS 5.1% against 1.8%. Reading the grid of that database
showed four faults.

* The grid builder kept the straps of only the first ``add_pdn_stripe``
  command on M8. The second command, which drew a VSS and a VDD strap in
  every 10 um, lost every strap and every via that it would have carried.
  VDD had three short M8 straps from the builder's channel repair, and the
  whole VDD current of the south band ran along M7 and the cell rails. A
  test with the same geometry drawn by 48 single-strap commands lost them in
  the same way, while one command with the four nets ``VSS VDD_BT VSS VDD``
  kept all 44 straps. In a test on M9, separate commands lost every strap
  that stood 2.0 um or less from a strap of another command, and kept those
  2.4 um away.
* Each bump column was of one rail in the order VSS, VDD_BT, VSS, VDD, so the
  VDD bumps stood 200 um apart, and half of them lay over the tiles, which
  draw no VDD.
* The SRAM grid joined its M5 straps to M7 straps. Both run upright, so the
  vias stood only where the two overlapped, along a tall M6 pad that broke
  the M6 width rule (M6.W.2, 7 markers), and an SRAM drew its 8.2 mW through
  a few such stacks.
* The rail on the north edge of the die took no via stack (90 vias reported
  obstructed by the builder), so the cells of the top row hung on a rail fed
  from its ends.

The V6 spacing markers (47,973) came from the M2 to M7 stacks, whose V6
arrays stood 34 nm apart where the deck wants 45.

2 Scratch trials
================

Each trial rebuilt the grid on the routed database of run 05b and solved one
rail in a scratch session, with the layer and via resistances and the
instance powers of the sign-off's own IR run of that layout. The solver
differs from the sign-off's in detail: the old grid read 43.7% for VDD here,
against 38.5% at sign-off. The figures are the worst drop of each rail,
with the feed points spread over each pad as in the final plan.

=====  ===========================================================  =======  =======  =======
Trial  Change                                                       VDD      VDD_BT   VSS
=====  ===========================================================  =======  =======  =======
base   grid of run 05b, one feed point a strap                      43.7%    n/a      n/a
v3     bumps by row, old M8, six M9 straps in separate commands     34.6%    16.6%    4.7%
v6     v3 with M9 and M8 in one command each, SRAM grid M5/M6/M7    27.4%    3.2%     2.3%
v8     v6 with M8 nets set by band (VDD south and north)            27.4%    2.7%     2.4%
v9     v8 with the last north strap VDD                             27.2%    2.7%     2.6%
v10    v9 with the top's M7 straps at 5.4 um                        6.9%     2.7%     2.1%
v11    v9 with the SRAM M6 straps at 10.8 um (the version built)    27.2%    2.7%     2.6%
e21    run 07 as routed, the grid of v11, top row left out          5.5%     2.7%     2.6%
=====  ===========================================================  =======  =======  =======

In v3 half of the M9 straps were dropped for the same reason as the M8
straps, VDD_BT among them, so VDD_BT read its drop without its own bumps.
From v6 on, the 27% of VDD came from the top row only: its cells read 0.508 V
against 0.652 V for the next worst. Leaving the top row out (e21) removed
that. The M7 straps at 5.4 um (v10) gained about 1% on VDD in the north band
but would take twice the M7 tracks of the bands, where the top routes its
clock and long wires, so they were not taken.

3 Fix
=====

* Each layer of the top grid comes from one ``add_pdn_stripe`` command. M8
  has 1.4 um straps at a 2.5 um pitch, every other one VSS. The others are
  VDD over the south and north bands, and VDD_BT over the tiles with every
  third of them VDD for the channel cells.
* Bumps (``flow/top/bumps.tcl``): 21 columns and 2 rows on the 50 um grid.
  Every other column is VSS in both rows; the columns between carry VDD in
  the south row and VDD_BT in the north row. Each column has six 1.4 um M9
  straps at a 2.6 um pitch over its pads, all VSS in a VSS column and VDD and
  VDD_BT in turn in the others.
* The sign-off's feed points (``flow/top/power_sources.toml``, written by
  ``make top-sources``) lie on each strap of a bump's rail under its 16 um
  pad, four along each strap.
* SRAM grid: M5 straps cross the M4 supply bars, M6 straps cross the M5, and
  M7 straps at 4.32 um join the M6 to the M8 straps.
* M2 to M7 and M6 to M7 via arrays have a 78 nm cut pitch, which puts the V6
  cuts 46 nm apart, where the deck wants 45.
* The top row of the north band is left out of the floorplan.

4 Results
=========

Two layouts were built. Run 07a is commit ``666e48f``, the grid and bump
plan above. Run 07b is commit ``036e795``, which adds two edits to the
routed ECO stage (``flow/top/route_eco.tcl``), where no placed cell moves.

* A buffer after each of the 32 tile scan-out clamps. The sign-off command's
  ``electrical`` check failed these ports in run 06 (``port_buffers``). The
  same buffers put in at placement had moved the top to -58 ps in run 05.
* Each clock leaf buffer that drives an SRAM clock pin is sized up to
  BUFx12f. In run 07a the own port register skew check found group 0's
  clamp-open register ``u_port_g0.open_q`` 31.7 ps after the mean clock
  arrival at the slow corner, against 30 ps. Its leaf also drove the SRAM
  clock pin 40 um away (78.9 ps through a BUFx5).

The runs are listed below, with the flow's own figures at the slow corner
(hold at the fast corner).

====  ========  ===========  ==========  ==========  ==========  =========  ===
Run   Commit    Stage        Setup (ps)  Hold (ps)   Cell area   Overflow   DRC
                                                     (um2)
====  ========  ===========  ==========  ==========  ==========  =========  ===
07a   666e48f   GDS          +23.0       +9.5        n/a         none       0
07b   036e795   GDS          +23.0       +9.6        12,338      none       0
====  ========  ===========  ==========  ==========  ==========  =========  ===

Run 07b was judged by the sign-off command in five ``--only`` runs on the
routed top, each with its own output folder. Each verdict line was ``SIGNOFF
PARTIAL``, the layout group's with ``ir`` open. The checks and their figures are listed below.

=========================================  ==========  ===================================================
Checks                                     Result      Figures
=========================================  ==========  ===================================================
slack, electrical, parasitics, corners     pass        setup +19.0 ps (func, SS), hold +9.4 ps (FF),
                                                       63 slack items; every port buffered
drc                                        pass        0 markers (run 06: 47,973 V6, 3,876 M4.W.3, 934
                                                       M4.S.1, 814 M4.AUX.3, 7 M6.W.2)
placement, macros, grid, routing, lvs,     pass        power 258.4 mW
power
ir                                         open        VDD 6.29% (44.0 mV at ``hold64415``, north band,
                                                       x 19 um), VDD_BT 4.13% (``u_tile_g5``), VSS 2.93%
                                                       (``hold64706``, north band)
structure, equiv, crossings, rtl           pass
lock, design, size, gatesim, levels,       pass        bench and goals in a run of their own, since
bench, goals                                           goals read the bench's figures
=========================================  ==========  ===================================================

The M4 markers near the north pins of tile 4 in run 06 did not come back;
they belonged to that layout's detailed routing, and no change was aimed at
them.

The static drop fell from 38.5% to 6.29% on VDD, from 17.1% to 4.13% on
VDD_BT and from 5.1% to 2.93% on VSS, and is still over the top's 1.8%. The
scratch estimate of trial e21 (5.5%, 2.7% and 2.6%) read lower than the
sign-off, VDD_BT by the most, so the trials rank changes but do not stand in
for the sign-off's figure. The
worst VDD and VSS cells now lie in the 8 um north band, which carries the
port buffers and hold buffers of the 11,000 capture inputs and gets two VDD
and two VSS straps on M8. The worst VDD_BT figure is a whole tile, fed by
two bumps 100 um apart. The plan has 42 bumps for three rails, so each rail
has a bump every 100 um along the strip, where a drop near 1.3% was seen in
this kit with a bump of each rail every 50 um. Closing it needs more supply
metal over the north band or a denser bump plan; it stays open in
``signoff/pending``.

The project's own checks on run 07b gave the following.

* Flat timing (``make check-flat-timing``): all six mode and corner runs
  pass, func setup +14.7 ps (slow) and hold +7.4 ps (fast).
* Port register skew (``make checks-port-skew``): worst 18.8 ps from the
  mean (``u_repair_map.g_group[1].word_q[24]``, SS), none over 30 ps. On
  run 07a it failed as described above.
* Clock pin slew (``make checks-clock-slew``): worst 46.7 ps at the typical
  corner, none over 60 ps.
* Clamps and domains, SLVT share and utilization (``make checks-clamps
  checks-slvt checks-utilization``): pass. 1,920 tile outputs each meet one
  clamp gate, 0 of 733,154 supply pins on the wrong rail, SLVT 0%, tile
  utilization 60.51%, channels 11.664 to 11.976 um.
* Power-off simulation, in functional and test mode, and the four-state
  simulation: pass.
* Scan shift: every chain of both levels shifts, and the top's own three
  ``clk`` chains hold 3,220, 3,220 and 3,219 flops against 1,600, as in run
  06 (open in ``signoff/pending``).
* IR per rail (``make checks-ir``), from the tile's run 06a and this run:
  VDD 7.86%, VDD_BT 5.73% and VSS 4.27% at 1.25 times peak against 3%, open.
* Equivalence of the routed top to its RTL (``make top-equiv``): equivalent.
* The command's early run on the placed top (``make top-early``): ``SIGNOFF
  PARTIAL`` with lock, placement, sdc (30 items), constrained (26 items) and
  exceptions (3 items) passed, in 16 minutes.

The pictures ``pictures/top_run07_final.png`` (the whole strip),
``pictures/top_run07_g1_g2_routed.png`` (groups 1 and 2) and
``pictures/top_run07_grid_m8_m9.png`` (M8 and M9 only, with the six straps
of each bump column) show run 07b.

5 Timing audit of the top
=========================

In run 06 the sign-off command's timing audit of ``func`` at the slow
corner had not finished after 240 minutes. Its fact file showed why. The
audit searches paths from each of the top's 13,877 ports alone, once before
and once after the path exceptions. It had done all 13,864 ports that are no
clock source before the exceptions and 1,165 after them, 15,029 searches in
236 minutes, or about 0.94 s each. A scratch session on the same netlist and
parasitics took 0.8 to 1.4 s for each such search, with or without the
exceptions. The whole audit thus needs about 7.4 hours, and a whole run of
the top about 8.

The command groups the bits of a bus only in its early run. The top's
``clocks``, ``sdc``, ``exceptions`` and ``constrained`` checks therefore stand
in ``signoff/pending`` with reasons that start with ``tool:``. The command's
early run on the placed top (``make top-early``, in CI) judges ``sdc``,
``constrained`` and ``exceptions``. The project's port register skew check
(``make checks-port-skew``) and clock pin slew check stand in for
``clocks``.
