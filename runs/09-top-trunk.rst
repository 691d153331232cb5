.. ============================================================================
.. 09-top-trunk.rst  Designed clk trunk of the top in place of the stock tree
.. ============================================================================

===========================================
Run 09: designed clk trunk at the top level
===========================================

Up to run 08 the top's clk tree was the stock tree builder's, on the whole
clk net, with only the SRAM clock pins moved to the register tree. This run
built the trunk that the plan asks for: a balanced trunk along the south
band, a branch to each tile's clock pin reached early by the tile's own
insertion delay, branches up the channels to the north band, and the SRAM
clock pins on the register tree. Every trial below starts from the
placement of run 08 (same netlist, floorplan and placed DEF), so the
difference lies in the clock tree and in what the routed repair did with it.

1 The trunk
===========

``flow/top/clock_trunk.tcl`` (before the tree, with ``flow/top/pre_cts.tcl``):

* Taps: one under each tile's clock pin, on a line midway between the SRAM
  tops (43.3 um) and the tiles' south edges (52.1 um), at y = 47.5 um.
* Trunk: a binary split tree from the clk pin. Each split is a BUFx16f at
  the centre of the taps below it, so both halves of every split have the
  same wire and cells; a wire over 140 um gets a repeater. Three levels reach
  the eight taps.
* Branches at each tap: the tile's clock pin on the tap itself; one BUFx4f
  driver for each clock gate nearest the tap; ``clk_south_N`` for the other
  registers below the tiles' middle; ``clk_up_N`` at the tap and a wire up
  the channel next to the tile to ``clk_north_N`` in the north band, for the
  registers above the tiles' middle. Loads between the two taps either side
  of the clk pin all go to the western tap, so the shared logic at the
  middle has a common clock path below the root.
* The tree builder builds leaf trees on the south, north, gated and pclk
  nets alone (``clock_tree_synthesis -clk_nets``) and leaves the trunk.

``flow/top/clock_balance.tcl`` (after the tree, ahead of
``flow/top/post_cts.tcl``) gives every branch the same latency. Its 45
balance points are the tiles' clock pins (judged at the pin's arrival plus
the tile's insertion delay from the max_clock_tree_path arc of the tile's
slow view, 216.6 to 280.9 ps by input slew), the south and north branches,
and the 22 clock gates (judged at the mean arrival of the registers behind
them). Every point first gets one BUFx4f, so that the taps see the same
loads from then on; the latest point is the target, and each round adds
cells to the points still short by more than 4 ps, by the mean delay of the
cells in place, rounding down unless a cell is nearly due. ``post_cts.tcl``
then hangs the SRAM clock pins on the nearest register leaf, as before.

The routed ECO (``flow/top/route_eco.tcl``) sizes the clock gate drivers
whose wire is over 60 um to BUFx12f, puts a repeater in the middle of each
trunk fork wire (a split whose two wires are 264 um together), and, where
the rerouted setup slack lies less than 20 ps above the margin, runs a
second, setup-only repair with hold held at zero. For the trunk the routed
margin is 15 ps (``flow/top/top.mk``).

2 Trials
========

Setup and hold are the flow's figures after the routed ECO stage unless the
column says sign-off. All were built in a separate checkout with its own
build folder; only the last is the committed form.

======  ==============================================================  ===============  ==========================
Trial   Change                                                          Setup / hold     Finding
======  ==============================================================  ===============  ==========================
09a     trunk, tile pins on a cell of their own, clock gates on a       -108.3           294 endpoints fail; chains
        gate branch with a tree, balance target raised each round                        of up to 11 cells in the
                                                                                         north band
09b     as 09a, the builder given the whole clk net below the trunk     -84.0            the builder moved the
                                                                                         trunk's cells
09c     as 09a, target fixed at the first round's latest point          -65.9            182 endpoints fail
09d     as 09c, tile pins on the tap, one gate driver a tap without a   -119.9           316 endpoints fail; 574
        tree                                                                             ps on a stock 382 ps path
09e     as 09d, the north branches' delay at the tap (``clk_up_N``)     -3.1             14 endpoints fail
09f     as 09e, counts rounded down                                     -16.7            a gate's latency moved
                                                                                         with its neighbours'
                                                                                         chains
09g     as 09f, a driver for each clock gate                            -10.6            first round moved every
                                                                                         point about 40 ps
09h     as 09g, one cell at every point before the target, cell         -16.9            hold cells on a
        delay measured on the cells                                                      ``cap_data`` input path
09i     as 09h, a second routed repair round aiming 10 ps over the      +8.6 / +10.6     sign-off -3.6 / +10.3;
        margin; nets named apart from their cells                                        11 clock pins over 60 ps
09j     as 09i, gate drivers BUFx12f before the tree                    -128.3           tree repair taken back
                                                                                         (RSZ-9930)
09k     as 09j, a second setup repair after the tree                    -35.4
09l     as 09i, gate drivers sized on the routed top, second round      +13.8 / +9.5     sign-off +5.3 / +9.1;
        aiming 20 ps                                                                     6 trunk fork pins at
                                                                                         70.5 ps of slew
09m     as 09l, twice width and spacing on the trunk nets               -12.5            slew 71.6 ps
09n     as 09l, one cell for each half at every split                   -40.5
09o     as 09l, a repeater on each fork wire on the routed top          +1.7 / +9.2      sign-off -9.3 / +5.7;
                                                                                         slew 58.5 ps
09p     as 09o, loads between the middle taps to the western tap,       +1.2 / +10.7
        second round below 20 ps over the margin
09      as 09p, routed margin 15 ps                                     +14.9 / +10.9    sign-off +25.5 / +10.5
======  ==============================================================  ===============  ==========================

The findings that shaped the committed form:

* **North band.** In 09a each north branch cell sat in the 8 um north band
  with a chain of up to 11 delay cells beside it. The repeated data wires of
  the seed broadcast and of the repair map reads along the band piled up at
  the channel mouths: the path from ``u_repair_map.g_group[7].word_q[42]``
  to ``u_regfile.stage_rmap_data_q[10]`` took 17 buffers and 574 ps where
  the stock tree's layout took 7 and 382 ps (09d). With the north
  branches' delay at their tap in the south band (09e) the failing
  endpoints fell from 316 to 14.
* **Shared wires and tap loads.** With one driver for all clock gates of a
  tap, a chain in front of one gate changed the wire of the others and
  moved their latency by about 40 ps without a cell of their own (09f); each
  gate now has a driver. A chain cell in front of a BUFx16f branch cell
  lowers the tap's load, so the first round moved every point about 40 ps
  earlier and the next round overshot (09f, 09g). One cell at every point before
  the target is set removed that (09h).
* **Names.** The first sign-off run of 09i read 53 of the trunk's nets with no or partial
  parasitics, because each net had the name of the cell that drives it;
  with the nets named ``*_net`` the trunk's wire capacitance came back
  (45 fF at the root against 4.4 fF before) and the port skew check's mean
  moved from 388.7 ps to 578.9 ps.
* **Repair taken back.** With the clock gate drivers sized before the tree
  (09j) the tree stage's setup repair ended worse than it began, timed in
  full, and was taken back whole; global routing then started from
  -600 ps. ``flow/top/post_cts_trunk.tcl`` now repairs setup again when the
  tree stage ends below -10 ps.
* **Slew.** A split cell drives two wires of 132 um; their far ends had
  70.5 ps of slew at the typical corner. Wider wires changed nothing (09m);
  a repeater in the middle of each fork wire (6 cells) brought the worst
  clock pin slew to 56 to 58 ps. The forks are symmetric, so the balance
  stands.
* **The root split.** 09o missed sign-off by 9.3 ps on
  ``u_reset.core_stage2`` to ``u_regfile.stage_rmap_data_q[16]``: both
  registers at the middle of the strip, one on each side of the root, so
  only the trunk's first cell was common and 5% derate fell on about
  500 ps of each branch. With the middle loads on one tap the path shares the trunk down
  to the tap.
* **Routed margin.** Sign-off read the trunk's worst paths up to 12 ps
  worse than the flow; the routed repair aims 15 ps above zero for the
  trunk.

3 Results
=========

Layout 09 is the committed form (``TOP_CLOCK_TRUNK = branches``, the
default), on the placement of run 08. It was judged with ``signoff run
--only`` and the project's own checks, each in its own output folder.

=================================================  ==========  ==================================================
Checks                                             Result      Figures
=================================================  ==========  ==================================================
slack, electrical, parasitics, corners             pass        setup +25.5 ps, hold +10.5 ps (layout 08: +17.8,
                                                               +8.6), 63 slack items
drc, lvs                                           pass        drc 3 of 3 items, lvs 7 of 7
placement, macros, grid, routing, power            pass        antenna N/A (the kit has no antenna rules); 258.3
                                                               mW on the bench workload
equiv, gatesim, structure, crossings               pass        equiv 6 of 6, gatesim 24 of 24, structure 7 of 7,
                                                               crossings 10 of 10
ir                                                 open        VDD 2.189% (15.3 mV at
                                                               ``clkbuf_leaf_15_clk_south_2_net``, south band),
                                                               VDD_BT 2.538% (``u_tile_g0``), VSS 2.303%
                                                               (``u_tile_g1``)
=================================================  ==========  ==================================================

::

    PASS  slack        63 of 63 items passed, 839 s
    figures: period_ns=0.66667 setup_slack_ns=0.02549 hold_slack_ns=0.010485
    fail drop/VDD: 2.1887 % (at most 1.8), 15.3 mV at clkbuf_leaf_15_clk_south_2_net (382.536, 38.61)
    fail drop/VDD_BT: 2.538 % (at most 1.8), 17.8 mV at u_tile_g0 (71.658, 78.387)
    fail drop/VSS: 2.3029 % (at most 1.8), 16.1 mV at u_tile_g1 (203.418, 78.003)

The project's own checks on the same products:

=================================================  ==========  ==================================================
Check                                              Result      Figures
=================================================  ==========  ==================================================
``make check-flat-timing``                         pass        6 of 6 runs; func setup +9.5 ps (slow), hold
                                                               +7.4 ps (fast)
``make checks-port-skew``                          pass        worst port register 28.6 ps late (TT), 26.4 ps
                                                               (SS), 28.5 ps (FF)
``make checks-clock-slew``                         pass        worst clock pin 56.3 ps at the typical corner
``make checks-clamps``, ``checks-slvt``,           pass        1,920 tile outputs on one clamp gate each; SLVT
``checks-utilization``                                         0%; tile 60.51%, widest channel 11.976 um
``make sim-power-off``, ``sim-four-state``         pass        both modes; tile and top
``make sim-scan-shift``                            fail        36 chains shift through, 0 broken; 3 top chains
                                                               over 1,600 flops (``scan_chains_btr_top``)
``make top-equiv``                                 pass        the routed top equal to its RTL
``make checks-ir``                                 fail        at 1.25 times peak with the tile's share VDD
                                                               2.74%, VDD_BT 3.74%, VSS 3.49% against 3%
=================================================  ==========  ==================================================

Against the stock tree's layout 08, the trunk has 99,725 cell instances in
the top against 100,932, 25,099 hold buffers against 26,547, 59 trunk and
branch cells (the 6 fork repeaters included), 176 delay cells and 620 leaf
tree buffers against 755 tree buffers, and a design area of 66,857 um2
against 66,970 um2. The run's products were built in a
separate checkout of commit ``a5f17ed`` with its own build folder, from the
placement of run 08.

4 Notes
=======

* The balance uses the slow corner alone. At the fast corner the tile's
  insertion delay (120 to 168 ps) scales differently from the top's
  buffers, and the port skew check read the tile pins at -115 to -99 ps of
  the mean there, against -211 to -186 ps at the slow corner; the tile
  pins are macro pins, which the check reports and does not bound.
* Latency is higher than the stock tree's: the mean clock arrival at the
  registers is 596 ps at the slow corner against 488 ps (``make
  checks-port-skew``), because every branch is brought to the latest, a
  gated tree of 703 registers or a tile.
* The whole sign-off run of this session (run 10) judged layout 08, with
  the stock tree; layout 09 has only the ``--only`` runs above.

The pictures ``pictures/top_run09_final.png`` (the whole strip) and
``pictures/top_run09_trunk.png`` (clock nets, the trunk highlighted) show
layout 09.
