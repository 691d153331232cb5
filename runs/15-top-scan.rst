.. ============================================================================
.. 15-top-scan.rst  Top scan chains within the bound
.. ============================================================================

========================================
Run 15: top scan chains within the bound
========================================

Layout 13 stitched the top's 9,659 ``clk`` scan flops into three chains of
3,220, against the bound of 1,600, because the port list has four top chains
and one of them serves ``pclk``. The tile chains hold at most 1,419 flops,
so the 32 of them leave 5,792 places below the bound. Run 15 puts top flops
behind the tile chains without widening the port list.

1 Design
========

Each tile chain continues in the top, after its clamp, through a segment of
top ``clk`` flops. A segment behind a tile could not shift with VDD_BT off,
so each has a select in front, an AO21 whose inputs are the clamped tile
chain output and the chain's scan input ANDed with the inverted clamp enable,
one inverter a tile. With the clamps open the chain runs through its tile;
with them closed it starts at its segment. The clamp registers are not scan
flops, and in test mode they follow only the power-good and core reset
synchronizers, so the chain length holds through shift and capture. The
change was reviewed as the specification requires, and the findings stand
in Weka-BTR Design Review, section 4.

2 Builds
========

Each build ran the top from synthesis or placement in a clone of the
repository, with the flow's figures after the routed repair.

=====  =============================================================  ==========  ==========  ========
Build  Change against layout 13                                       Setup (ps)  TNS (ns)    Hold
=====  =============================================================  ==========  ==========  ========
13     none                                                           +17.5       0           +10.0
15a    selects in the RTL, segments of the flops nearest each tile    -51.5       -1.355      +10.4
15b    selects inserted by the stitch, same segments                  -30.8       -0.257      +9.3
15c    15b, and a layout tool setting that widens long late nets      -30.8       -0.257      +9.3
15d    15b, and the 3,031 nets over 150 um kept to M5 to M7            -35.4       -0.937      +10.8
15e    selects inserted by the stitch, segments cut from the tails    +7.7        0           +9.4
       of the own chains, reroute repeated while violations remain
15f    15e, and the north band M7 pairs of build 14d                  -65.1       n/a         +9.5
15h    15e, with the selects on the buffered scan inputs              +0.7        0           +10.4
15g    15h, and the M7 north pins over their own tiles                +18.1       0           +10.4
15     15g, and early port register leaves delayed                    +19.8       0           +10.6
=====  =============================================================  ==========  ==========  ========

Build 15a changed the synthesized netlist, so global placement started
anew, and it failed on the reset of the register file's repair map staging
register, which its placement had put in the north band (-51.5 ps). From
15b on the selects are inserted by the scan stitch after global placement,
like the chains and their output gates, so synthesis and global placement
equal layout 13's.

Build 15b still failed on the top's long paths. The flow's own breakdown of
its worst paths gives the time by kind, and what the best wires would take
for the same distance::

    end                          slack  skew   buffers  wire  best wire  distance  ps/mm
    u_regfile.stage_rmap_data_q  -30.8  -58.7  345.9    55.7  125.7      341 um    1,108
    u_port_g6.seed_q             -30.4  -77.4  404.6    52.6  159.1      435 um    990
    u_port_g7.seed_q             -29.1  -77.3  404.6    51.7  161.0      440 um    978
    u_port_g0.seed_q             -20.0  -70.0  438.8    28.7  115.9      315 um    1,456
    u_regfile.map_data_q         -19.1  -60.9  351.1    37.9  152.4      414 um    922

The seed broadcast from the sequencer to the end tiles' seed registers, the
repair map and the SRAM read data into the register file run 300 to 440 um
through 12 to 18 buffers at 1 to 1.5 ps a micron, against some 0.37 on the
best layers, and the launch and capture clocks part at the trunk's root, so
derating costs 60 to 77 ps of skew. Builds 15c and 15d tried the wire side:
a wider rule for long late nets changed nothing, and keeping the long nets
to M5 to M7 left their delay per micron where it was, because the buffers,
placed for the estimate of M2 and M3, carry most of it. A repair on the
routed database of 15b by the router's own routed repair gained nothing
(-30.7 ps). Build 15b also needed 26,428 hold cells against 21,794 in
layout 13, most of them on the capture inputs and in logic, which follow
from a different clock tree on the changed placement.

Build 15e keeps every link of layout 13's own chains. The three ordered own
chains keep heads of 1,569 and 1,570 flops and give up their tails in runs
of 150 (chains 0 and 1, eleven runs each) and 165 flops (chain 2, ten runs),
which go to the tile chains in their order along the strip. Only the ends
of the runs change. Its first routed repair left one short between two
capture nets in the north band::

    violation type: Short
        srcs: net:cap_data[8034] net:cap_data[8037]
        bbox = (646.9810, 113.6160) - (647.0930, 113.6400) on Layer M4

and the extraction then refused the layout. The routed repair
(``flow/top/route_eco.tcl``) now routes again while the router's report
lists violations, up to three times, and the second pass left none. Its
sign-off checks passed except two. ``electrical`` failed on one port::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[4]

because the select hung on the port's own net, in front of the port buffer,
and ``ir`` read VDD 1.875% and VSS 2.105% in the north band. Build 15f added
the north band M7 pairs of run 14 and routed with 829 violations left after
three passes of the repair's reroute, so the pairs stay out. From 15h on
the select takes the scan input from the tile pin's net, behind the port
buffer.

The scan check of the top's floorplan (``scripts/check_top_floorplan.tcl``,
``make top-check``), written for this run, found the repair map pins of every
group running up to 5.7 um east of their tile into the channel, against the
rule that each group's north ports lie above its own tile, and the SRAMs
14.086 um inside their tiles, where the specification gave 14.04 um. The
first is mended from build 15g on: the M7 pins (``seed_valid``, ``rmap``,
``rmap_valid``) now end at the tile's east edge. The second is the
floorplan's snap to the 0.054 um site grid, which the specification now
states. With the pins moved, global placement starts from a changed
floorplan, and build 15g met setup by 18.1 ps and hold by 10.4 ps in the
flow, with no reroute violation left.

The project's port skew check then failed on build 15g: the 49 repair map
registers of group 6 were clocked 35.8 ps before the mean at the slow
corner, against the bound of 30 ps::

    btr_top_func  SS clk  729 port registers of 9682, mean 595.3, worst -35.8
        at u_repair_map.g_group[6].word_q[0]$_DFFE_PP_/CLK, 49 over 30.0

Their leaf sits behind the repair map's clock gate, whose routed load left
it about 14 ps faster than group 5's. The routed repair now finds the port
registers from the flow's constraints, as the sign-off's budgets do, and puts
a BUFx4f in front of each leaf whose port registers lie more than 25 ps
before the mean of the late arrivals. It delayed seven leaves, and layout 15
meets setup by 19.8 ps and hold by 10.6 ps in the flow. Its worst port
register now lies 29.8 ps late (``u_port_g0.open_q``), within the bound.

3 Results
=========

The chains of layout 15, traced and shifted by the scan shift check in both
clamp states, are listed below.

=========================  ===============  ===============
Chains                     Clamps open      Clamps closed
=========================  ===============  ===============
0, 1, 2 (``clk``)          1,569 to 1,570   1,569 to 1,570
3 (``pclk``)               81               81
4 to 25                    1,567 to 1,569   150
26 to 35                   1,582 to 1,584   165
=========================  ===============  ===============

The sign-off command was run on layout 15 in five ``--only`` runs side by
side (``slack,electrical,corners,parasitics``; ``layout``; ``drc,lvs``;
``equiv,rtl,structure,crossings``; ``gatesim``), two jobs each. The timing
audit (``clocks``, ``sdc``, ``constrained``, ``exceptions``) runs only in a
whole run and was not made; ``make top-early`` in CI judges ``sdc``,
``constrained`` and ``exceptions`` on the placed top and passed. The lines
below are those that the runs printed, notes left out::

    PASS  slack        63 of 63 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      14 of 14 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  placement, grid, macros, power, routing
    OPEN  ir           1 of 3 items passed
            fail drop/VDD: 1.8353 % (at most 1.8), 12.8 mV at hold61143 (100.305, 106.65)
            fail drop/VSS: 2.1837 % (at most 1.8), 15.3 mV at input5160 (233.793, 107.46)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv, rtl, structure, crossings, gatesim

The layout is shown in ``pictures/top_run15_final.png``. The figures against
those of layout 13 (run 14) are listed below.

==========================  ==============  ==============
Figure                      Layout 13       Layout 15
==========================  ==============  ==============
setup, sign-off (SS)        +24.5 ps        +8.1 ps
hold, sign-off (FF)         +9.3 ps         +5.7 ps
setup, flow                 +17.5 ps        +19.8 ps
power                       256.85 mW       258.70 mW
static drop VDD             1.779%          1.835%
static drop VDD_BT          1.692%          1.692%
static drop VSS             2.123%          2.184%
longest top chain           3,220 flops     1,584 flops
==========================  ==============  ==============

The project's own checks were run on layout 15 and give the results below.

==========================  ==========================================================
Check                       Result on layout 15
==========================  ==========================================================
``check-flat-timing``       PASS in every mode and corner, func setup +14.7 ps (slow),
                            hold +7.4 ps (fast)
``checks-port-skew``        PASS, worst port register 29.8 ps from the mean (SS)
``checks-clock-slew``       PASS, top 57.6 ps at the typical corner
``checks-clamps``           PASS, 1,920 tile outputs each on one clamp, 0 cells over a
                            tile, 0 supply pins off their domain
``checks-slvt``             PASS, 0% SLVT
``checks-utilization``      PASS, tile 60.51%, channels at most 11.976 um
``checks-ir``               FAIL as listed, VSS 3.34% at 1.25 times peak, VDD and VSS
                            over the top's share
``sim-power-off``           PASS in functional and test mode
``sim-scan-shift``          PASS, tile and top in both clamp states
``sim-four-state``          PASS, tile and top
``top-equiv``               PASS (equivalent)
``top-check``, final        PASS on the placed and the routed top
==========================  ==========================================================

A further run of ``size`` and ``levels`` passed. The tile's DEF and netlist
equal those of run 06a, so its whole run (PASS) stands for it. A clean clone
of commit ``3e2bb27`` passed ``.ci/run`` with an empty home folder, 16 of 16
steps in 40 minutes, and its build of the top gave layout 15's DEF byte for
byte. An earlier clone, before the top floorplan check walked far enough to
``scan_en``, failed that step on the routed top (chains 0, 2, 29 and 30).

4 Not done
==========

The seed broadcast and the reads into the register file keep their long
wires, and each change of placement moves them by tens of picoseconds
(builds 15a to 15h). The north band pairs that the VSS drop needs could not
be routed on layout 15 (build 15f), and layout 15 also puts VDD over its
share in the north band. A trial with a north band of 40 rows (10.8 um
instead of 8.1 um, build 15i) spread the band's cells over more rails but
read VDD 2.039% (in a channel) and VSS 2.337% (in the north band) at
``signoff --only ir``, with setup -4.8 ps in the flow, so the band keeps its
30 rows. Sign-off reads layout 15's setup 11.7 ps below the
flow's figure, where it read layout 13's 7 ps above it. Its worst path is
the seed broadcast from ``u_sequencer.run_seed_q[27]`` to
``u_port_g6.seed_q[27]`` (+8.1 ps), one of the long paths above; the
difference between the flow's and the sign-off's extraction there was not
traced. A whole sign-off run of layout 15 was not made. It needs about 7
hours of the machine alone. ``goals`` was not run again, since it needs the
bench in the same run, and the RTL and bench are unchanged.
