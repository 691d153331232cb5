.. ============================================================================
.. 03-top-placement.rst  First placement of the real top
.. ============================================================================

=============================
Run 03: top placed at 1.5 GHz
=============================

The top was synthesized with the tiles and SRAMs as black boxes timed by
their Liberty views, and placed with ``make top-place`` on 8 threads (commit
``4eeca4c``, tile views of run 02c). An earlier trial of the same scripts on
a stand-in netlist is not counted as a result.

Its figures are listed below.

==========================  ==============================================
Item                        Figure
==========================  ==============================================
Synthesis                   55,967 cells, 9,761 registers, 39,763 um2
Die                         1,065.96 x 106.65 um, channels 11.664 um
Placed logic cells          82,419 (26,862 buffers, 13,138 at ports)
Utilization                 57.0% with the macros
Setup, slow corner          WNS +2.72 ps, TNS 0 (flow report)
Hold at placement           -10.0 ps (repaired after the clock tree)
Capture hold cells          69 at placement
Scan                        9,740 flops, chains of 3,220, 3,220, 3,219, 81
Run time                    synthesis 9 s, floorplan to placed DEF 1.5 min
==========================  ==============================================

Causes and fixes
================

The first placements of the real netlist missed setup by up to 296 ps:

::

    scan_in[0] -> first flop of chain 0          -296 ps  port 300 um from its chain
    scan chain hop across a clock-gate branch     -179 ps  chain swept per branch
    u_group_g7 repair word -> u_regfile read       -140 ps  no repair after stitching

Each strip is now stitched in one sweep with its ports moved to the chain
ends, and setup is repaired between stitching and detailed placement. The
repair-map read from the east end of the strip to the register file passes
only after heavy buffering, so routed timing may need a pipeline stage there.

The top's four chains hold 9,740 scan flops against a bound of 1,600 a chain,
which is listed as open: it needs at least seven clk chains, which changes
the scan port list.

Groups 2 and 3 of the placed strip are shown below (tiles above, SRAMs
upright under their tiles' east ends, each group's logic under its tile).

.. image:: pictures/top_run03_place_g2_g3.png

The figures are those of the flow's placement report from ``make top-place``,
which a clean checkout reproduces exactly. A separate timing session on the
same placement, with its own parasitic estimate, read +26.55 ps, and the
flow's figure is the one kept.

Not run here: the clock tree, routing and the hold repair after the tree.
