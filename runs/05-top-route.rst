.. ============================================================================
.. 05-top-route.rst  Top clock tree, routing and GDS
.. ============================================================================

==================================
Run 05: top clock tree and routing
==================================

The top was taken from placement through the clock tree, global and
detailed routing to GDS with ``make top-final`` on 8 threads. Figures are the
flow's own at the slow corner (hold at the fast corner) with 5% derates and
20 ps of uncertainty. The scratch trials in section 2 stopped after global
routing and were judged there.

1 Runs
======

The runs are listed below. Run 05a is the flow at commit ``9314bba``; run 05b
is commit ``efdad53``.

====  ========  ==========================  ==========  =========  ==========  =========  ===
Run   Commit    Stage reached               GRT WNS     GRT hold   Routed      GRT        DRC
                                            (ps)        (ps)       WNS/hold    overflow
====  ========  ==========================  ==========  =========  ==========  =========  ===
05a   9314bba   detailed routing, stopped   -84.5       -50.0      n/a         666 edges  n/a
05b   efdad53   GDS                         -23.6       +5.2       +1.0/+11.1  none       0
====  ========  ==========================  ==========  =========  ==========  =========  ===

Run 05a was stopped at the start of detailed routing, because global routing
left 666 gcell edges with more wires than free tracks and setup 84.5 ps short
after repair (the stage report read -275.6 ps once hold repair had moved
cells). Its hold figure is the last repair round read in the log (-50.0 ps);
the log was overwritten by run 05b.

2 Cause
=======

The overflow lay in columns at the x of every SRAM (240, 360, 500, 620, 760
and 900 um) along the whole height of the south band, and at the north-east
corners of the tiles. The SRAM is 42.0 um high in a 45.09 um band and blocks
M1 to M4, so a wire along the strip crosses it on M6 or through the 1.3 and
1.6 um gaps above and below it. Placement draws each group's store towards
the centre (the median x of group 0's registers was 204 um, under tile 1),
so the buses of the outer groups cross one or more SRAMs on their way to the
sequencer and register file.

The clock tree met its placement estimate (latency 531 to 577 ps at the
registers) but spread to 564 to 689 ps (1st to 99th percentile) on the
global routes, because branches along the band detoured round the SRAMs on
M4. That skew was the source of the 86 ps hold misses at global routing.

Scratch trials from the same netlist, each through the clock tree and one
global route, gave the figures below (before repair, slow corner).

=====  ==========================================  ========  ========  ===============  ===================
Trial  Change                                      Setup     Hold      Latency 1-99%    Edges short of
                                                                                        tracks, last round
=====  ==========================================  ========  ========  ===============  ===================
e0     none                                        -356.0    -85.6     564 to 689       767
e2     clock on M5 to M7                           -325.9    -85.0     589 to 775       535
e3     e2, west SRAMs mirrored                     -89.2     -25.1     480 to 553       1,039
e4     e3, south band 193 rows                     -55.8     -25.5     576 to 629       0
e5     e2, south band 193 rows                     -86.8     +16.6     535 to 586       0
=====  ==========================================  ========  ========  ===============  ===================

Mirroring the west SRAMs (e3) faced their pins towards the stores but broke
the plan's orientation and still overflowed. The taller band alone (e5) kept
the SRAMs upright with pins west, removed the hard overflow and gave the
best hold, so it was taken. Group fences on the stores' registers (a further
trial) gave -607 ps at placement, since the unfenced logic of each store
stayed behind, and were dropped.

3 Fix
=====

* The south band is 193 rows (52.11 um) and each SRAM stands 1.344 um above
  the south edge, leaving 8.77 um under the tile row. The strip is 113.67 um
  high.
* The clock routes on M5 to M7 (``MIN_CLK_ROUTING_LAYER``).
* The clock tree stage repairs with 40 ps of setup margin, because the
  cross-strip paths read about 60 ps worse on global routes than on the
  placed tree.
* A net that keeps a scan port's name after stitching (the RTL's tie of
  ``scan_out[0]``, still read by other logic) is renamed before the tree, so
  a written netlist no longer drives the port twice.
* No metal fill is inserted, since the platform has no fill rules.

Run 05b then reported the lines below.

::

    global route  [INFO GRT-9010] 662 gcell edges exceed the adjusted capacity by 740 tracks; all have free tracks.
    repair        final |  ... |  -23.573 |  -101.1 |  18 | rmap[360]
    detailed      [INFO DRT-0199]   Number of violations = 0.
    routed ECO    eco: routed setup slack -30.81, hold slack 1.09
                  eco: repaired setup slack 1.05, hold slack 11.05
    finish        worst slack max 1.03

The picture of the routed strip is ``pictures/top_run05_final.png``, and
``pictures/top_run05_g1_g2_routed.png`` shows groups 1 and 2 with their SRAMs
and the buses routed above them.

4 Open
======

The clock tree is the tree builder's, with the SRAM clock pins moved to the
register tree; the balanced trunk of the plan was not built. The top scan
chains stay over the bound (3,220 flops). The sign-off run on this database
is recorded in run 06.
